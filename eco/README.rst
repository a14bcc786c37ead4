Change orders
=============

A change order is kept here as a patch to the RTL of the release it applies
to, with the test that fails on that release and passes on the patched copy.

Design review E4's change was made in release 2.2 as a metal-only change on
release 2.1's spare cells, and release 3.0 carries it in ``rtl/``. Its patch
stays here as the record of the change. The host calibration and register
tests apply it in reverse to a copy of ``rtl/`` to rebuild release 2.1's
behaviour for their failing runs (``kept-write-sim-fails``,
``regs-hold-fails``). The stage that made release 2.2 on the spare cells, and
its sign-off configuration, are in release 2.2's commit, which
``make release-def RELEASE=ojai_mpt-2.2`` rebuilds.

E4: host calibration writes held while a pass holds the word
------------------------------------------------------------

Design review finding E4 is present in releases 1.0 to 2.1. A calibration
pass reads channel c at step 2c and writes it back at step 2c + 7, so a host
write to that word in between is overwritten by the pass. The change
(``e4_cal_write_hold.patch``) holds such a write in ``ojai_regs``. The host
request stays pending, and it is granted at the next cycle in which the table
is free and the word is no longer in flight. The table afterwards holds the
host's word, written after the pass's write-back of that channel, and the bus
response comes when the write is made.

The pass leaves the table free at six of its steps. A write of the pass's
bank is held as follows:

==========  ==================  ==============================
free step   channels held       held write made at step
==========  ==================  ==============================
1           0                   64
3           0 and 1             64
5           0 to 2              64
64          29 to 31            66 (29), 68 (30), 70 (31)
66          30 and 31           68 (30), 70 (31)
68          31                  70
==========  ==================  ==============================

Step 70 is the first cycle after the pass. Reads, writes to the other bank,
writes that the pass reads later and writes after the write-back are granted
as in release 2.1, and the pass, its words and the reports are unchanged.
The longest added wait is 63 clk_dsp cycles (466.6 ns at 135 MHz), for a
write of channel 0 that is pending at step 1 and is made at step 64. Its
request comes at step 0, or in the cycle before the pass. At an hclk of
50 MHz the slave then answers after 29 wait states at most, against 5 or 6
for a write that finds the table free (specification, Calibration).

The hold is decoded from the host address, ``pass_bank`` and four bits of the
pass step counter. The step rests at 0 or 70 between passes, and no channel
is held at either value. The change adds no flop.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - ``ojai_regs``
     - inputs ``pass_bank`` and ``pass_step[6:0]``, and the hold logic, which
       gates ``cal_pending`` into ``host_cal_gnt`` and ``cal_mem_enable``
   * - ``ojai_calibrator``
     - ``pass_step`` becomes an output, with no change of logic
   * - ``ojai_mpt``
     - the wire ``pass_step`` and the two new connections of ``u_regs``

The reference model gives both outcomes. Its default gives the change's and
``OjaiMpt(cal_write_hold=False)`` gives release 2.1's, and ``pass_write``
makes a host calibration write whose request comes at a chosen step of the
next pass. The specification (Calibration) and the interface document
(Contention and ordering) state the change's outcome, which is the block's.
