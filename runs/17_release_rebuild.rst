Rebuilding earlier releases
===========================

The main line now carries release 1.1's sources in place, so releases 1.0 and
1.1 are rebuilt from their tags. ``make release-def RELEASE=NAME`` unpacks
``git archive`` of the tag into ``build/release/NAME/src``, checks that the
tag points at the commit in ``runs/releases.txt``, runs the release's own
make goal there with its own build folder, and compares the md5 of the final
DEF with the release run's.

Run at commit 681d002, on this machine with the tool versions of
``tools/README.rst``:

=============  ===========  ==================================  ===========
release        make goal    final DEF md5                       time
=============  ===========  ==================================  ===========
ojai_mpt-1.1   ``eco1``     c5d93970b5731df7ed4cd3f7c358df0d    1 min 44 s
ojai_mpt-1.0   ``final``    919dbc58306ed776cd2b1cf23c92b5ff    1 min 25 s
=============  ===========  ==================================  ===========

Both equal the release runs' DEFs (runs 14 and 16), so the sign-off records
of runs 14 and 16 stand for releases 1.0 and 1.1. As printed for 1.1::

   ojai_mpt-1.1: build/ojai_mpt_eco1/6_final.def md5 c5d93970b5731df7ed4cd3f7c358df0d, release run c5d93970b5731df7ed4cd3f7c358df0d
   release-def ojai_mpt-1.1: PASS

A first attempt asked release 1.1's make for the DEF alone and stopped in the
ECO stage, whose report folder is made by the ECO's synthesis; the release
table now names the goal that the release run used. The GDS, the views and
the sign-off itself were not rerun here.
