Run 26: release 1.2 on release 1.1's layout
============================================

Release 1.2 (commit ``2d6a804``) keeps release 1.1's flow files, so its
layout is release 1.1's. Run 26 is ``make signoff SIGNOFF_ARGS=--record``
of a clean clone of ``2d6a804`` on a copy of run 22's build (the clean-
checkout build of release 1.1): every stage was up to date, since each
stage follows the content of its inputs, so make ran only the two sign-off
runs with the lock beside the clone and the new limits, the own checks and
the power density maps, the latter with the font named. ``--record``
added the new figure ``cell_power_mw`` to ``runs/signoff.csv``.

``make signoff`` exited 0 after 44 minutes. The sign-off runs::

    OPEN  goals        2 of 4 items passed, 0 s
            fail cell_power_mw: 20.466 (at most 18.4) [open: ...]
            fail power_mw: 89.178 (at most 87.2) [open: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vrf_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  levels       0 of 1 items passed, 0 s
            fail vrf_partition: .../signoff/vrf_partition/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        2 of 4 items passed, 0 s
            fail cell_power_mw: 17.599 (at most 15.8) [open: ...]
            fail power_mw: 374.31 (at most 364.6) [open: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vrf_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals run 22's; ``runs/signoff.csv`` gained only
``cell_power_mw`` (20.4656 mW for the partition, 17.5987 mW for the top).
The goals that pass are the frozen outline's and, at the top, the sustained
permute throughput's.

Own checks (``make own-checks``), as in run 22::

    scan shift vrf_partition: PASS in 43 s
    scan shift vrf_top: PASS in 83 s
    PASS: with scan_en at 0 every scan flip-flop takes D, and every scan input reaches scan data inputs only
    flat timing: setup WNS 8.18 ps and hold WNS 6.25 ps in the worst of the four contexts; PASS: 0 misses
    target checks: PASS slvt, utilization, channels, keepout, ir (sum 2.047% VDD, 2.433% VSS), partition_power, clocks
    XCHECK PASS 58 samples

``make power-density`` drew both maps with the labels in DejaVu Sans and
passed its sum check (89.18 mW mapped against the sign-off's 89.18 mW in
the partition); the peaks are run 21's.

``signoff run --release`` at both levels and ``make handoff`` ran on the
same build after ``make signoff``. The release bars allow nothing open, so
the goals count as failed there::

    SIGNOFF FAIL vrf_partition (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vrf_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote the hand-off views and passed their check (``PASS: 0
failed``); they are release 1.1's views, since the layout is the same.

A clean-checkout ``make signoff`` that rebuilds release 1.2 from the RTL
was started and stopped unfinished, since it could not end within this
release's time, so release 1.2's own
build rests on run 22, the clean-checkout build of the same flow files,
and on this run's sign-off of it.
