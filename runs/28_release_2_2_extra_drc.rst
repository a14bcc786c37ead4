Release 2.2: the kit's extra DRC rules
======================================

The kit's extra DRC rules, which the sign-off leaves out at this size, ran
once on release 2.2's layout, on one core, with their own configuration::

   signoff run signoff/ojai_mpt_e4_drc_extra.toml -j 1 --only drc --out build/signoff/e4_drc_extra

The layout was the working build's at commit ff22890 (DEF md5
8748d90f08427417085909a66f6f44fc), which the release run 27 rebuilt byte for
byte from f3ab2de::

   PASS  drc          3 of 3 items passed, 10530 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ojai_mpt_e4_drc_extra (not signed off): 1 passed; not run: lock, design, ...

The rules passed in 2 hours 56 minutes, as on release 2.1's layout (run 25).
The SRAMs are black boxes and density is not checked, as in every sign-off
DRC run of the project.
