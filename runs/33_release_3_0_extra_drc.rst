Release 3.0, the kit's extra DRC rules
======================================

The sign-off leaves the kit's extra DRC rules out of a release of over
10,000 cells (runs 31 and 32). They ran once on the layout of release 3.0 in
a run of their own, with the configuration
``signoff/ojai_mpt_drc_extra.toml``::

   signoff run signoff/ojai_mpt_drc_extra.toml -j 1 --only drc --out build/signoff/drc_extra

The run used the clone of commit 4b5194f that made run 31, whose build holds
the release's routed DEF (md5 eed0f86db9cc8a5bae1a9a74054665a8, as in run
32 from the release commit f15ec90) and the GDS merged from it. The commits
between 4b5194f and f15ec90 change documents, tests and checks, and the
release run rebuilt the same DEF.

Result
------

::

   PASS  drc          3 of 3 items passed, 12344 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ojai_mpt_drc_extra (not signed off): 1 passed; not run: ...

The deck's maximum rule set reported no error (``Number of DRC errors for
maximum rule set: 0``, 11,023 s), and the front-end and well decks that
follow it passed too. The run took 3 h 26 min on one core, against 2 h 58
min for release 2.1 (run 25). The SRAM macros are the kit's and were not
checked inside, and density was not checked, as in the earlier runs.
