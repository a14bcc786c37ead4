Release 2.1, the kit's extra DRC rules
======================================

The sign-off leaves the kit's extra DRC rules out of a release of over
10,000 cells (run 24). They ran once on the layout of release 2.1 in a run of
their own, with the configuration ``signoff/ojai_mpt_drc_extra.toml``::

   signoff run signoff/ojai_mpt_drc_extra.toml -j 1 --only drc --out build/signoff/drc_extra

The run used a clone of commit 50e6d22 with its own build folder, whose
``make final`` gave the routed DEF of the release (md5
ee1e5cc96b9e8cf4875128d3d1487f5a, as in runs 23 and 24), and the GDS merged
from it. The RTL, constraints and layout of 50e6d22 are those of the release
commit f6125eb; the commits between them change documents, checks and the
spare check's code, and the release run rebuilt the same DEF. The
configuration doubles the command's time-outs (``patience = 2``).

Result
------

::

   PASS  drc          3 of 3 items passed, 10680 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ojai_mpt_drc_extra (not signed off): 1 passed; not run: ...

The deck ran 862 of the kit's rules with no violation, and the GDS matched
the database in every shape and cell. The run took 3 hours on one core. The
SRAM macros are the kit's and were not checked inside, and density was not
checked, as in the sign-off's own DRC. The spare groups and the cells placed
around them raised no rule.
