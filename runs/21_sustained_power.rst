Run 21: power and IR drop at the sustained permute rate
=======================================================

Release 1.0 took power and IR drop from activity that was not the block's
sustained operation. The partition used its first bench run (``stations``,
14,071 ns of station probes and partial traffic), and the top its whole
``workload`` run (43,773 ns), of which the steady permute window was about
4%. Run 21 repeats sign-off at both levels on the release 1.0 layout (the
run 20 build of commit ``5df41b6``, no layout change) with the power window
of the specification, section Power workload: 2,040 cycles of a read and a
permute on every cycle, each with a new pattern, and the ring at its full
byte rate. The benches and configurations are those of commit ``074aa53``,
and the run used ``--record``, so that ``runs/signoff.csv`` holds its
figures.

Both levels passed::

    note: activity is counted from 26336.9 to 28181.6 ns of the run's 92878.1
    PASS  power        4 of 4 items passed, 307 s
    PASS  ir           2 of 2 items passed, 409 s
    SIGNOFF PASS vrf_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    note: activity is counted from 42248.6 to 44093.2 ns of the run's 44750.1
    note: each vrf_partition counts with the 89.18 mW of its own run
    SIGNOFF PASS vrf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The gate-level power runs printed their own windows and checks::

    power window: 2040 core cycles, 2040 permutes, 184 ring bytes      (partition)
    power window: 2040 core cycles, 2040 permutes, 185 ring bytes      (top)

Power at TT, in mW, against release 1.0 (run 20). Every pin was annotated
(100% of 63,502 pins in the partition, of 64,428 at the top).

.. list-table::
   :header-rows: 1

   * - figure
     - partition, run 20
     - partition, run 21
     - top, run 20
     - top, run 21
   * - window
     - run ``stations``, 14,071 ns
     - 1,844.6 ns
     - run ``workload``, 43,773 ns
     - 1,844.6 ns
   * - clock
     - 1.02
     - 2.76
     - 1.20
     - 2.22
   * - sequential
     - 0.89
     - 5.20
     - 2.37
     - 6.15
   * - combinational
     - 5.26
     - 12.50
     - 4.89
     - 9.23
   * - macros (partitions at the top)
     - 68.48
     - 68.71
     - 302.61
     - 356.71
   * - leakage, included above
     - 1.31
     - 1.31
     - 0.01
     - 0.01
   * - ``power_mw``
     - 75.65
     - 89.18
     - 311.07
     - 374.31

Standard cells draw 20.47 mW in a partition at the sustained rate, against
7.17 mW in release 1.0, and 17.60 mW in the spine, against 8.45. Of a
partition's 68.71 mW of macro power, 13.6 mW is the stated draw
(``macro_mw``: 8 x 1.2 mW and 2 x 2.0 mW) and 55.11 mW is the internal,
switching and leakage power of the kit's placeholder macro Liberty
(48.80 mW in the eight ``fakeregfile_64x64``, 6.31 mW in the two
``fakeram_256x128``), which the sign-off tool adds on top. That share
hardly moves with activity, so it stays almost the same in both windows.

Static IR drop, in % of 0.7 V::

    drop/VDD 0.95614 % (at most 1), 6.69 mV at u_banks.g_bank[2].u_bank_a.u_macro (61.396, 107.808)
    drop/VSS 0.93814 % (at most 1), 6.57 mV at u_banks.g_bank[3].u_bank_b.u_macro_clock_buffer (69.012, 115.29)
    drop/VDD 1.091 % (at most 2), 7.64 mV at u_partition1 (124.196, 74.89)
    drop/VSS 1.4949 % (at most 2), 10.5 mV at u_partition1_clk_trunk_buffer_pad0 (267.3, 0.27)
    ir sum net VDD drop_pct 2.047 limit_pct 3
    ir sum net VSS drop_pct 2.433 limit_pct 3

.. list-table::
   :header-rows: 1

   * - rail
     - partition, run 20
     - partition, run 21
     - top, run 20
     - top, run 21
     - sum, run 20
     - sum, run 21
   * - VDD
     - 0.954
     - 0.956
     - 0.93
     - 1.091
     - 1.88
     - 2.047
   * - VSS
     - 0.92
     - 0.938
     - 1.51
     - 1.495
     - 2.43
     - 2.433

Every limit is met, so the grid is unchanged. In the partition the drop is
set by the macros. A bank macro draws 7.3 mW (6.1 mW of it from the
placeholder Liberty) at the centre of its M4 supply bars, so the worst
points stay at the banks and at the row of macro clock buffers just above
them, and nearly tripling the standard cells' power added 0.002 points on
VDD and 0.018 on VSS. At the
top, VDD is worst where the IR model draws each partition's whole current,
at the centres of its M6 pins, and VSS at the spine's south row under the
clock trunk root, which is also the densest standard-cell bin of the top
(1,314 W/cm2 at x 266, y 2 um), 14 um south of the first bump row. The
top's VSS drop fell slightly, from 1.51 to 1.495%, although the cells
within 15 um of that point draw 0.70 mW against 0.62 mW in run 20. This
run does not explain the difference.

Worst segment currents (``tools/ir_segments.py`` on ``ir/NET.current.csv``,
widths from the grid scripts). ASAP7 states no current limits, so these are
for reference only::

    vrf_partition VDD  M1 0.043 mA (2.37 mA/um)  M2 0.064 mA (3.56 mA/um)  M5 0.407 mA (3.39 mA/um)  M6 1.372 mA (4.76 mA/um)  M5-M6 via 0.756 mA
    vrf_partition VSS  M1 0.046 mA (2.56 mA/um)  M2 0.069 mA (3.83 mA/um)  M5 0.382 mA (3.18 mA/um)  M6 1.299 mA (4.51 mA/um)  M5-M6 via 0.751 mA
    vrf_top VDD        M6 3.545 mA (12.31 mA/um)  M6-M7 via 3.366 mA  M7 3.093 mA (5.69 mA/um)  M8 4.202 mA (2.63 mA/um)  M9 4.814 mA (3.01 mA/um)
    vrf_top VSS        M6 3.262 mA (11.33 mA/um)  M6-M7 via 3.044 mA  M7 2.693 mA (4.95 mA/um)  M8 3.860 mA (2.41 mA/um)  M9 4.373 mA (2.73 mA/um)

The top's densest M6 and M6-M7 currents are on partition pin shapes, where
the model feeds a partition's whole current in at the pins' centres.

The bench, coverage and mutant checks lost nothing to the new window (the
sign-off figures before and after at both levels): lines 100% (168 of 168
in the partition, 221 of 221 at the top), branches 100% (71 of 71, 97 of
97), and 28 of 30 mutants killed at each level, with the same survivors.

Target checks on the same build pass (IR sum above, the partitions'
current at the top 356.712 mW against 356.712 expected, and the rest
unchanged from run 20).

Power density
-------------

``make power-density`` maps the sign-off's per-instance power
(``power/instances.tsv``) with each macro's stated draw added, in 2 um bins
for the partition and 4 um bins for the top, where each partition carries
its own run's map. The maps' sums equal ``power_mw`` at both levels.

.. image:: 21_power_density_partition.png

.. image:: 21_power_density_top.png

The peak bins, 3,122 W/cm2, are on the ``fakeregfile_64x64`` banks, whose
placeholder Liberty power is spread over the macro's area. The densest bin
outside the macros is 2,870 W/cm2 on the row of macro clock buffers above
the banks in a partition, and 1,314 W/cm2 at the spine's clock trunk root
at the top. The keep-out holds at most 6 W/cm2 (bins that touch its edge).
The hottest bin within 10 um of it is 310 W/cm2 and within 20 um 833 W/cm2,
both spine logic north-east of it. The nearest bank bin at 90% of the peak
or more is 29.7 um away, in partition 2. The summaries beside the pictures
(``21_power_density_*.txt``) list these figures.

Not checked by this run: the lock (the clone had no lock beside it), and
the items that the sign-off tool marks not applicable. The record check
was not compared, because ``--record`` wrote the figures; release 1.1
compares them.
