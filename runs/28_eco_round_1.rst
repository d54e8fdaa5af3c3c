Runs 27 and 28: ECO round 1
===========================

ECO round 1 makes two changes to the released layout. The ring node's
parity clear request starts only from an idle handshake, and the top
leaves a path from the sensor keep-out to the die's north edge. Both go on
release 1.2's databases as scripted ECOs (``mk/eco.mk``), with the RTL and
bench changes as patches in ``eco/`` applied to copies of the frozen
sources.

Run 27: the released databases
------------------------------

The machine held no build, so ``make final-partition`` and ``make
final-top`` rebuilt release 1.2's databases from the checkout at 8 threads
(the stages took 50 minutes for the partition and 46 for the top). The
flow's final reports::

    vrf_partition  setup_wns_ps 1.8  hold_wns_ps 9.9
    vrf_top        setup_wns_ps 95.7 hold_wns_ps 12.1

The partition holds release 1.2's 21,034 cells, but the top 19,146 where
runs 20 and 22 counted 19,156, so this machine's top is not release 1.2's
byte for byte. The rebuilt databases were not signed off by themselves.
The round's partition sign-off passed its record check against release
1.2's figures in ``runs/signoff.csv`` before ``--record`` renewed them
(every main figure within 2%), and the round's top, which keeps every cell
of the rebuild, differs from release 1.2's sign-off figures by 0.02 ps of
setup slack, 0.07 ps of hold slack and 0.7 um2 of cell area.

The cause in the ring node
--------------------------

A clear-status frame raised ``parity_clear`` even while the synchronized
acknowledge of the previous clear was still high. That stale acknowledge
dropped the new request one ``ring_clk`` cycle later, and in the cycle
between the first acknowledge falling and the second rising,
``clear_in_progress`` read 0 and ``parity_seen`` took the flag that the
core was already clearing for the second request. The patch
(``eco/rtl/vrf_ring_node.patch``) raises a request only from an idle
handshake. A clear while ``parity_clear`` is high is covered by the running
request, a clear while the acknowledge is still high waits in
``clear_pending`` until it falls, and ``parity_seen`` stays at 0 while a
clear is pending. A ring reset that cuts a request short leaves an
acknowledge on its way back. The synchronized acknowledge rises within 3
``ring_clk`` cycles of the request (the crossing table's bounds), while the
reset holds for at least 5 cycles with the strobes ignored, so by the first
clear after the reset the acknowledge has either fallen or is seen, and
the clear then waits for it. The row handshake was read for the same
fault: the ring side returns to idle only after the synchronized
``row_taken`` has dropped, and the clock side takes a row only with
``row_taken`` low, so it cannot start again before it is idle.

The bench patches add the clear sweep to both benches' ``parity`` runs
(verification chapter, section ECO round 1 runs). ``make
eco-bench-released`` runs the patched benches on the frozen RTL::

    fail  run/test=parity,seed=5  BENCH FAIL test=parity seed=5 errors=90, after: ERROR at 185898.471 ns (clk edge 205589, ring_clk edge 18590): clears 4 ring cycles apart, reads from 2 after th...
    PASS exactly 1 runs failed, as expected
    fail  run/test=parity,seed=1  BENCH FAIL parity: node 0, clears 4 ring cycles apart, reads from 2 after the second, error -9 clk cycles from the second at the node: parity flag shown by the ...
    fail  run/test=parity,seed=2  BENCH FAIL parity: node 0, clears 4 ring cycles apart, reads from 2 after the second, error -9 clk cycles from the second at the node: parity flag shown by the ...
    PASS exactly 2 runs failed, as expected

On the patched RTL all twelve runs of each bench pass, and the sign-off
tool's gate-level runs pass them on both netlists of each level.

The sweep's first form passed the mutant check's bars, but left three
survivors in the new logic: ``clear_pending`` stuck at 0 where it raises
the request (partition), ``clear_pending`` stuck at 0 in
``clear_in_progress`` (top, node 2), and ``ring_rst`` inverted in the
pending flag's reset (top, node 3). The sweep then gained the check that
no read after the second header reaches the node shows an error from
before it, and at the top all four nodes and errors before the header.
Each of the three mutants, put into a copy of the patched RTL by hand, now
fails the ``parity`` run::

    the read at ring edge 17382 shows the error of clk edge 192176, which came before the second header at ring edge 17378
    node 2, ... parity flag shown by the read at ring edge 56714 is gone at ring edge 56717 with no clear between
    node 3, ... the read at ring edge 79681 shows the error of clk edge 881198, which came before the second header reached the node at ring edge 79681

To stay within the tool's 40 s for all runs of a bench, the top sweeps
errors from 11 cycles before to 5 after the header's arrival at each node;
for node 1 this leaves out offsets that the first form covered (12 to 22
``clk`` cycles before its header), and every other case is covered as
before.

Run 28: the partition
---------------------

No tool computes a functional patch, so ``eco/cone.py`` reads the netlist
that Yosys makes from the patched RTL and writes the next-state cones of
the registers that the patch changes (``parity_clear``, the new
``clear_pending``, ``parity_seen`` and ``parity_seen_index``), traced back
to register and macro outputs and to ports::

    cone: 11 registers, 57 cells, 33 boundary nets

``eco/partition_patch.tcl`` copies them onto run 27's routed
partition. The new register is a scan flip-flop on the clock and scan
enable of ``parity_clear_reg``, placed in chain 1 between it and its scan
successor (chain 1 is 295 flip-flops long). The old cones, left without
loads, are removed. New cells are placed at the mean place of what they
connect to and legalized with every other cell locked, and only the
changed nets are routed again::

    eco: 1 registers and 64 cells added, 31 cells removed
    eco: 112 nets to route
    [INFO DRT-0199]   Number of violations = 0.

Two attempts failed first:

- The flow's own repair round (``flow/eco.tcl``) run after the patch
  stopped in its first setup repair: ``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin 'fwd_data\[84\]_reg/QN' and net
  '_00031_' ... found route to 1 pins, expected 2``. The net was not
  touched by the patch; a database read back from the final stage gives
  the global router no complete route for it. The round therefore runs the
  flow's extraction and fill after the patch, and leaves the repair out.
- The first patch fed the new cones straight from the ports after their
  first hold buffer, and hold from ``ring_rst`` to ``parity_clear_reg`` and
  ``clear_pending_reg`` was +3.7 and +4.7 ps, under the flow's 10 ps margin
  (the ports' minimum budget is 0 ps). Each port now reaches the new logic
  through a buffer of its own (7 ``BUFx2``), which gave +9.8 ps.

The flow's reports on the extraction after the patch::

    setup_wns_ps 1.5  hold_wns_ps 9.8  max_slew_violations 0  open_nets 0

Sign-off (``signoff/eco/vrf_partition.toml``). The first run failed only
the frozen check, on the 31 removed cells of the old cones, which the
configuration now lists with their reason. The second, with ``--record``,
passed every check but the goals, and the third, with the benches' final
sweep and ``--record``, gave the same verdict and figures::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  goals        2 of 4 items passed
            fail cell_power_mw: 20.467 (at most 18.4) [open: ...]
            fail power_mw: 89.179 (at most 87.2) [open: ...]
    SIGNOFF OPEN vrf_partition (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

equiv and rtl prove 2,871 registers' next states (one more than release
1.2) equal to the patched netlist and to the patched RTL. The mutant
check's survivors are the two equivalents that the verification chapter
lists for the partition (the copy-B bank read enable and ``!permute_e1``).

Run 28: the top
---------------

``eco/top_patch.tcl`` adds the sensor path to run 27's routed top as
a placement blockage and M3 and M5 obstructions (``eco/settings.tcl``:
x 259.920 to 264.672 um, from the keep-out's north edge at y 111.960 um to
the die's at 145.920 um), cuts the rows there with a tap cell at each new
end, moves the cells out with every other cell locked and routes again the
nets that had wires or vias on M3 or M5 there::

    rows_cut 116 taps_added 232
    taps_removed 52
    cells_moved 89
    nets_crossing 132
    [INFO DPL-0005] ... max displacement 3.5 u
    [INFO DRT-0199]   Number of violations = 0.

On the extraction after the patch: setup +95.4 ps, hold +12.0 ps, no slew
or capacitance violation.

Sign-off (``signoff/eco/vrf_top.toml``, with ``--record``)::

    PASS  frozen       5 of 5 items passed
    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  levels       0 of 1 items passed
            fail vrf_partition: build/signoff/eco/vrf_partition/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        2 of 4 items passed
            fail cell_power_mw: 17.592 (at most 15.8) [open: ...]
            fail power_mw: 374.31 (at most 364.6) [open: ...]
    SIGNOFF OPEN vrf_top (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The frozen table keeps the ports, the top's logic, the pins, the pin order
and the outline of release 1.2's top. The run was repeated with the
benches' final sweep and ``--record``, with the same verdict and figures;
its mutant survivors are the two equivalents that the verification
chapter lists for the top (the reset term of the lane-write flags and the
core reset term of the byte-take enable).

Own checks and hand-off
-----------------------

``make eco-own-checks`` on the round's databases::

    scan shift vrf_partition: PASS in 42 s   (chains 2,576 and 295, chain 1 inverting)
    scan shift vrf_top: PASS in 83 s
    PASS: with scan_en at 0 every scan flip-flop takes D, and every scan input reaches scan data inputs only
      setup: WNS 9.23  TNS 0.00  violating endpoints 0 of 7970
      hold: WNS 5.60  TNS 0.00  violating endpoints 0 of 7724
    PASS: 0 misses, report in build/eco/flat/flat_timing.txt
    keepout path x0_um 259.920 y0_um 111.960 x1_um 264.672 y1_um 145.920 layers M3,M5
    keepout path_instances count 0
    keepout path_routed_nets 24776 signal_segments 0 signal_vias 0 supply_segments 0 supply_vias 0
    keepout path_special_shapes 0
    ir sum net VDD drop_pct 2.047 limit_pct 3
    ir sum net VSS drop_pct 2.431 limit_pct 3
    PASS slvt, utilization, channels, keepout, ir, partition_power, clocks
    XCHECK PASS 58 samples

The same target check on release 1.2's top, which has no path, fails as it
should::

    keepout path_instances count 5078
    FAIL keepout 5078 instances overlap the sensor path: _12628_ _12629_ ...
    FAIL keepout 664 wire segments and vias on M3, M5 lie in the sensor path, on nets _00048_ _00882_ ...

Without the path's settings the check gives release 1.2's figures, and
the abstract and the layout figures that ``flow/handoff_lef.tcl`` and
``flow/handoff_check_layout.tcl`` write for release 1.2's top are
byte-equal to those of the scripts before the change.

``make eco-handoff`` wrote the round's views and passed its check with 46
items and 0 failures, among them::

    PASS M3 blocked 76248.4 um2 of 76248.4 outside the keep-out and the sensor path, 0 shapes over it
    PASS M5 blocked 76248.4 um2 of 76248.4 outside the keep-out and the sensor path, 0 shapes over it
    PASS sensor path 259.920 111.960 264.672 145.920 on M3 M5 holds 0 instances
    PASS 0 shapes on M3 M5 or their vias over the sensor path

Its first run stopped with a Python error in the new GDS item (a name that
another variable of the function shadowed), which failed the check; the
item was mended and the check run again. Given release 1.2's abstract and
GDS against the round's layout figures, the check fails as it should::

    FAIL M3 blocked 76409.8 um2 of 76248.4 outside the keep-out and the sensor path, 1 shapes over it
    FAIL M5 blocked 76409.8 um2 of 76248.4 outside the keep-out and the sensor path, 1 shapes over it
    FAIL 2020 shapes on M3 M5 or their vias over the sensor path

``make power-density`` on the round's sign-off runs (``runs/28_power_density_top.txt``):
the keep-out's bins are at most 6 W/cm2, the hottest bin within 10 um of
the keep-out is 303 W/cm2 (310 in run 21), and the path's own bins, which
touch the cells on either side, reach 201 W/cm2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 26)
     - run 28
   * - partition setup / hold at sign-off
     - +2.7 / +9.7 ps
     - +2.3 / +9.6 ps
   * - top setup / hold at sign-off
     - +95.4 / +12.1 ps
     - +95.4 / +12.0 ps
   * - flat timing, worst context
     - +8.18 / +6.25 ps
     - +9.23 / +5.60 ps
   * - partition / top power at TT
     - 89.18 / 374.31 mW
     - 89.18 / 374.31 mW
   * - standard cells, partition / top's own
     - 20.47 / 17.60 mW
     - 20.47 / 17.59 mW
   * - cells, partition / top
     - 21,034 / 19,156
     - 21,068 / 19,146
   * - registers in a partition
     - 2,870
     - 2,871

Not checked: the frozen configurations' own sign-off of the rebuilt
release 1.2 databases (run 27), the testbench gaps in ``signoff/pending``,
and a clean-checkout ``make signoff`` of the round, which builds the same
databases from the same scripts and was not run in one piece.
