Run 22 and release 1.1
======================

Run 22 is one ``make signoff`` in a clean clone of commit ``1e5cd68`` with
an empty ``build/``, at 8 threads, with the locked limits beside the clone.
It built both levels from the RTL to GDS, ran the sign-off tool on the
partition and then on the top, the own checks and ``make power-density``.
It took 2 hours 30 minutes (8,973 s) and ended with exit status 0.

The layout is release 1.0's. The partition's synthesis netlist and every
database up to the clock tree stage are equal byte for byte to run 20's.
From global routing on, the partition's databases differ from run 20's in
about 550 bytes at equal size, and the DEF written from ``final.odb``
equals run 20's line for line, as does the routed top's.

Sign-off, without ``--record``, so that the record check compares each
level's figures with those of run 21 in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vrf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Power and IR drop over the sustained-rate window equal run 21's::

    total 89.18 mW on the run test=permute,seed=3, mode func, corner TT
    drop/VDD 0.95614 % (at most 1), 6.69 mV at u_banks.g_bank[2].u_bank_a.u_macro (61.396, 107.808)
    drop/VSS 0.93814 % (at most 1), 6.57 mV at u_banks.g_bank[3].u_bank_b.u_macro_clock_buffer (69.012, 115.29)
    total 374.3 mW on the run test=workload,seed=1, mode func, corner TT
    drop/VDD 1.091 % (at most 2), 7.64 mV at u_partition1 (124.196, 74.89)
    drop/VSS 1.4949 % (at most 2), 10.5 mV at u_partition1_clk_trunk_buffer_pad0 (267.3, 0.27)

Own checks (``make own-checks``, part of ``make signoff``)::

    scan shift vrf_partition: PASS in 42 s
    scan shift vrf_top: PASS in 86 s
    PASS: with scan_en at 0 every scan flip-flop takes D, and every scan input reaches scan data inputs only
      setup: WNS 8.18  TNS 0.00  violating endpoints 0 of 7968
      hold: WNS 6.25  TNS 0.00  violating endpoints 0 of 7722
    PASS: 0 misses, report in build/flat/flat_timing.txt
    ir sum net VDD drop_pct 2.047 limit_pct 3
    ir sum net VSS drop_pct 2.433 limit_pct 3
    PASS slvt
    PASS utilization
    PASS channels
    PASS keepout
    PASS ir
    PASS partition_power
    PASS clocks
    XCHECK PASS 58 samples

``make power-density`` wrote the same summaries as run 21 (peak 3,122
W/cm2 on the banks, mapped power equal to ``power_mw`` at both levels); the
pictures differ from run 21's only in their title.

Release runs (``signoff run --release``) on the same build::

    SIGNOFF PASS vrf_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build (605 s) wrote every hand-off view and
passed its check with 44 items and 0 failures.

Nothing failed in this run. Not checked by it: the items that the sign-off
tool marks not applicable (frozen, antenna, rebuilt and faults, and levels
at the partition), and the testbench gaps in ``signoff/pending``.
