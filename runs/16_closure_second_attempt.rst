Second closure run: both levels routed and signed off
=====================================================

Run 16 is ``make signoff`` in a clean clone of commit ``5e21e98`` at 8
threads: the partition in 60 minutes, the top in 35, both sign-off runs
and the own checks in 37. It carried run 15's fixes and the first clock
changes (trunk repeaters, one balance target at the top, port registers off
the far-leaf level).

Sign-off, partition: SIGNOFF FAIL with 24 checks passed. Port skew and slew
are now met, so both pending rows from run 10 had nothing under them. Two
misses are new:

- Setup, -7.2 ps on 33 forward ports (``fwd_data[33]_reg/QN`` to
  ``fwd_data[33]``). The last slew repair at global routing added 100
  buffers in 54 nets after the setup repair, and global routing ended at
  -5.2 ps.
- Clock slew at TT, 103.2 ps against 60 at 6 registers of
  ``u_pattern_store.staged_row``. Their leaf buffer drove 18 registers in
  two groups 23 um apart, both within the far-register reach of 30 um.

Sign-off, top: SIGNOFF FAIL with 23 checks passed. Hold (+9.4 ps), slew
and port skew are now met (15.0 ps against 45.2), and the three pending
rows from run 11 had nothing under them. The top's crossings check took
the scan inputs as asynchronous once their func setup was excepted, and
asked for a ``[[crossing]]`` entry. Setup is +63.2 ps, and IR drop 0.93% on
VDD and 1.23% on VSS.

Own checks: scan shift passes at both levels, the scan enable proof passes
(13,786 scan flip-flops), four-state passes, and the target checks pass on
clock balance (ring links between -30.0 and +19.8 ps against the new 70 ps
limit, ``clk`` pin spread within the limit). The target checks failed only
because a clean build has no floorplan report to read utilization from.
Flat timing meets setup (+21.9 ps) and hold (+3.6 ps) in all four
contexts, but misses 8 segment budgets:

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - worst (ps)
     - cause
   * - return data, spine output register to spine pin and channel hop
     - 170
     - 197.7
     - the output register moved to the pin, its inverter stayed 26 um
       inside the spine
   * - lane outputs, north strip and top port buffer
     - 40
     - 43.0
     - not analysed
   * - command, issue register to partition pin (east outer)
     - 450
     - 454.5
     - not analysed

Fixes, in run 17: a leaf reach of 20 um, a setup repair after the last slew
repair at global routing, the ECO round of run 13 in the partition's final
chain, the repeaters between a side register and its pin moved beside the
register at the top, the scan inputs listed as a static crossing in func,
and the target checks making the floorplan report themselves.

.. list-table::
   :header-rows: 1

   * - figure
     - partition run 10
     - partition run 16
     - top run 11
     - top run 16
   * - setup (ps, sign-off)
     - +0.9
     - -7.2
     - +19.9
     - +63.2
   * - hold (ps, sign-off)
     - +2.1
     - +3.6
     - -0.75
     - +9.4
   * - port skew, clk at SS (ps, limit 45.2)
     - 47.6
     - 36.5
     - 48.9
     - 15.0
   * - clock slew at TT (ps, limit 60)
     - pass
     - 103.2
     - pass
     - 55.4
   * - pins over 200 ps of slew
     - 18
     - 0
     - 1
     - 0
   * - IR drop VDD / VSS
     - 0.95% / 0.92%
     - 0.95% / 0.92%
     - 0.93% / 1.33%
     - 0.93% / 1.23%
