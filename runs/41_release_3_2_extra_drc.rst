Release 3.2, the kit's extra DRC rules
======================================

The sign-off leaves the kit's extra DRC rules out of a release of over
10,000 cells (runs 39 and 40). They ran once on the layout of release 3.2 in
a run of their own, with the configuration
``signoff/ojai_mpt_drc_extra.toml``::

   signoff run signoff/ojai_mpt_drc_extra.toml -j 1 --only drc --out build/signoff/drc_extra

The run used the clone of commit e3174f9 that made run 39, whose build holds
the routed DEF (md5 aae61f539558f23658312e3d33914955, as in the release run
40 from 11b06d9) and the GDS merged from it. The commits between e3174f9 and
11b06d9 change documents, tests and records, and the release run rebuilt the
same DEF.

Result
------

::

   PASS  drc          3 of 3 items passed, 8738 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ojai_mpt_drc_extra (not signed off): 1 passed; not run: ...

The deck ran 862 rules and its maximum rule set reported no error
(``Number of DRC errors for maximum rule set: 0``); the front-end and back-end
decks passed too. The run took 2 h 26 min on one core, beside the release
run and CI (release 3.1: 3 h 10 min, run 36). The SRAM macros are the kit's
and were not checked inside, and density was not checked, as in the earlier
runs.
