Run 20 and release 1.0
======================

Run 20 is one ``make signoff`` in a clean clone of commit ``5df41b6`` with
an empty ``build/``, at 8 threads. It built both levels from the RTL to
GDS, ran the sign-off tool on the partition and then on the top, and then
the own checks. It took 2 hours 29 minutes in all (8,951 s) and ended with exit status 0.

Every stage of the partition wrote a database equal byte for byte to run
17's, and its netlist, timing views and abstract are equal too (the SPEF
and GDS differ only in their date fields). At the top the tree stage
mirrored two hold buffers (``hold6329``, ``hold6362``) the other way round
from run 19, which had run the stage before its last change of form (see
the run 19 record). The routed top's DEF written from ``final.odb`` equals
run 19's line for line, and the flow's reports after the ECO round read the
same figures (setup +95.4 ps, hold +12.1 ps, no slew violation, no open
net).

Sign-off, without ``--record``, so that the record check compares each
level's main figures with those of runs 17 and 19 in ``runs/signoff.csv``::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS vrf_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vrf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks (``make own-checks``, part of ``make signoff``)::

    scan shift vrf_partition: PASS in 43 s
    scan shift vrf_top: PASS in 94 s
    scan_en 0 scan_flops 13786 se_0 13786 se_1 0 se_unknown 0 se_open 0
    scan_en 0 clock_gates 57 test_pin_0 57
    PASS: with scan_en at 0 every scan flip-flop takes D, and every scan input reaches scan data inputs only
      setup: WNS 8.18  TNS 0.00  violating endpoints 0 of 7968
      hold: WNS 6.25  TNS 0.00  violating endpoints 0 of 7722
    PASS: 0 misses, report in build/flat/flat_timing.txt
    slvt share design_with_4_partitions cells 103292 slvt 0 share_pct 0.00 limit_pct 25
    ir sum net VDD drop_pct 1.879 limit_pct 3
    ir sum net VSS drop_pct 2.431 limit_pct 3
    PASS slvt
    PASS utilization
    PASS channels
    PASS keepout
    PASS ir
    PASS partition_power
    PASS clocks
    XCHECK PASS 58 samples

The flat timing lines are those of the east outer context, the worst of the
four (setup +8.18 ps in every context, hold +8.65, +7.29, +6.63 and
+6.25 ps in partitions 0 to 3), and every segment budget of the bus plan is
met.

Release runs (``signoff run --release``) on the same build::

    SIGNOFF PASS vrf_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vrf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` on the same build (605 s) wrote every hand-off view and
passed its check with 44 items and 0 failures. The Liberty models at SS,
TT and FF agree with flat timing of the same ports to within 0.01 ps, and
all 3,292 signal pins of the LEF abstract match the final database.
``make pictures`` drew both floorplan pictures pixel for pixel as run 19's,
and ``make pin-order`` wrote the same pin orders, whose files differ only
in the database hash in their first line; both are committed from this
build.

Nothing failed in this run. Not checked by it: the items that the sign-off
tool marks not applicable (lock, since a clone has no lock to compare with,
frozen, antenna, rebuilt and faults), and the testbench gaps in
``signoff/pending``.
