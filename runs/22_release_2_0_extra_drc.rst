Release 2.0, the kit's extra DRC rules
======================================

The sign-off leaves the kit's extra DRC rules out of a release of over
10,000 cells (run 21). They ran once on the layout of release 2.0 in a run of
their own, with the configuration ``signoff/ojai_mpt_drc_extra.toml``::

   signoff run signoff/ojai_mpt_drc_extra.toml -j 1 --only drc --out build/signoff/drc_extra

The run used a clone of commit 91a6c39 with its own build folder, whose
``make final`` gave the routed DEF of the release (md5
3867d7932c3e1ea491c99277c6656d80, as in runs 20 and 21), and the GDS merged
from it. The RTL, constraints and layout scripts of 91a6c39 are those of the
release commit 0a93bc5. The configuration doubles the command's time-outs
(``patience = 2``), since release 1.1's layout ran past the plain ones.

Result
------

::

   PASS  drc          3 of 3 items passed, 10777 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ojai_mpt_drc_extra (not signed off): 1 passed; not run: ...

The deck ran 862 of the kit's rules with no violation, and the GDS matched
the database in every shape and cell. The run took 3 hours on one core.
The SRAM macros are the kit's and were not checked inside, and density was
not checked, as in the sign-off's own DRC.

The same rules also passed on the layout of runs 18 and 19 (commit 46885ac,
DEF md5 e3cd4ae1dfaa5805d21bd18a92851216) in 10,307 s, in a run started
before the synthesis effort changed; that layout is superseded by this one.
