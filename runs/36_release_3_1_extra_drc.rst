Release 3.1, the kit's extra DRC rules
======================================

The sign-off leaves the kit's extra DRC rules out of a release of over
10,000 cells (runs 35 and 37). They ran once on the layout of release 3.1 in
a run of their own, with the configuration
``signoff/ojai_mpt_drc_extra.toml``::

   signoff run signoff/ojai_mpt_drc_extra.toml -j 1 --only drc --out build/signoff/drc_extra

The run used the clone of commit 41d03de that made run 34, whose build holds
the routed DEF (md5 8231c83dcd165a23f84274766b1a3d04, as in run 35 and in the
release run 37 from 9738ec1) and the GDS merged from it. The commits between
41d03de and 9738ec1 change views, documents, tests and checks, and the
release run rebuilt the same DEF.

Result
------

::

   PASS  drc          3 of 3 items passed, 11394 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ojai_mpt_drc_extra (not signed off): 1 passed; not run: ...

The deck's maximum rule set reported no error (``Number of DRC errors for
maximum rule set: 0``, 10,133 s), and the front-end and well decks that
follow it passed too. The run took 3 h 10 min on one core, against 3 h 26
min for release 3.0 (run 33). The SRAM macros are the kit's and were not
checked inside, and density was not checked, as in the earlier runs.
