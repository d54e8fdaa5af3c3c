Run 24: power recovery attempts, judged before a full run
=========================================================

Each attempt below answers one cause that run 23 found. Each was estimated
with ``flow/power_estimate.tcl`` on the database of the stage that it
changes, with the activity of release 1.1's sign-off run (the run 22 build
of commit ``1e5cd68``), and compared with release 1.1's database of the
same stage under the same parasitics. Release 1.1's standard cells draw
20.47 mW in the partition and 17.60 mW at the top's own cells; the goals
are 18.4 and 15.8 mW. Each experiment ran in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - attempt
     - judged at
     - estimate, mW (release 1.1 at the same stage)
     - timing there
     - outcome
   * - A. global placement without the kept timing-driven repair
       (``-keep_resize_below_overflow 0``), so that ``flow/resize.tcl``'s
       repair places the buffers
     - ``7_resize``, placement parasitics
     - 20.176 (19.993): +0.18; ``repair_design`` then put 1,725 buffers
       on 530 nets, and synthesis-mapped buffers and inverters drew 1.0 mW
       more
     - setup +6.7 ps (+5.1)
     - no
   * - B1. clock tree with BUFx4 and BUFx6f allowed beside BUFx8 and BUFx12
     - ``9_cts``, placement
     - 19.074 (19.148): -0.07; the tree builder still chose BUFx8 for
       the leaves
     - setup +4.7 ps (+4.7), skew 236 ps (231)
     - no
   * - B2. the same with BUFx4 LVT as the leaf buffer
     - ``9_cts``, placement
     - 19.105: -0.04. The tree drew 0.25 mW less, but its slower edges
       raised the registers' internal power by 0.03 mW and the hold
       buffers by 0.17 mW
     - setup -9.5 ps, skew 250 ps
     - no
   * - B3. the same in RVT (root BUFx12 RVT)
     - ``9_cts``, placement
     - 19.097: -0.05 (tree -0.37, hold buffers +0.27)
     - setup -57.6 ps, skew 315 ps
     - no
   * - C. hold repair with the kit's hold cells HB1xp67 to HB4xp67 (RVT),
       freed for hold repair only
     - ``10_grt`` of release 1.1 with its hold buffers taken out and hold
       repaired again (placement parasitics); then the flow's own
       ``10_grt``
     - 18.964 against 19.376 for the same repair with BUFx2 only: -0.41.
       The repair took 1,347 HB4xp67 where it took 2,363 BUFx2. In the
       flow at ``10_grt`` (global-routing parasitics): 19.662 (20.259),
       -0.60; hold buffers 0.35 mW in 1,538 cells (0.99 in 2,856)
     - at ``10_grt`` setup -6.3 ps, hold -3.7 ps, which the ECO round
       repairs (release 1.1: -1.9 and +2.2)
     - built in run 25, not released
   * - D. power recovery on the routed, extracted database: LVT cells with
       setup slack to spare go to their RVT twin (``flow/power_recover.tcl``),
       outside the clock network and the interface
     - ``14_eco_extract`` with its extraction
     - partition 20.110 (20.466): -0.36, 6,820 cells swapped; top 17.338
       (17.599): -0.26, 3,801 cells
     - partition setup +1.66 ps (+1.75), hold +10.2 (+9.9); top setup
       +95.8 ps (+95.4), hold +12.1 (+12.1)
     - built in run 25, not released
   * - E. feedthrough without the mid-way repeater: the input buffer (BUFx4)
       drives the whole crossing to the output buffer
     - ``10_grt`` with C, global routing
     - 19.251 against 19.662 with C alone: -0.41. ``repair_design`` put a
       wire buffer (BUFx12 RVT) into most crossings
     - ``thru_ret_data`` setup +2.0 ps (+34.3 with the repeater), partition
       setup -8.5 ps (-6.3); the partition went on to the ECO round, which
       left hold at +0.3 ps before routing (+7.3 ps with the repeater), and
       was stopped there
     - no

Notes on the attempts
---------------------

A: the kept repair of timing-driven placement is cheaper than the repair
that follows without it; the placement-repair buffers stay.

B: the registers' clock pins and the hold buffers pay for a weaker tree.
The tree is sized for its load in this sense: at clusters of 20 and a
leaf reach of 20 um, the leaf buffers' strength keeps the clock edges at
the registers sharp, and every smaller choice cost more elsewhere than it
saved. The 60 ps clock-slew limit was not the bound.

C: HB4xp67 (RVT) gives 45 to 52 ps at FF for 0.35 fJ a transition, a BUFx2
RVT 24 ps for 0.66 fJ. The repair picks the hold cell with the most delay
for its area, which is HB4xp67.

D: these estimates come from the stage as first written, before the setup
rescue and before the rule that keeps dont-use twins out (run 25 added
both). LVT to RVT lengthens a cell's delay by 20 to 28% at SS and weakens its
drive. The script swaps in rounds from the most slack down (150, 80, 40
and 20 ps) and takes back every swapped cell on an endpoint's worst path
under 10 ps of setup slack or under the hold margin, in both views of
``scan_en``, and every swapped driver of a net with a slew or capacitance
miss. The timer's incremental worst slack went stale after the swaps
(-799 ps where every path reported met); the script reads the constraints
again after each change, which also moves the port budgets' reference to
the registers' new mean clock arrival. The database escapes the brackets
of the netlist's names and the timer does not; a first version keyed on
the database's names and swapped every register, and the check caught it
(setup -34.5 ps).

E: without the repeater, repair put a wire buffer (BUFx12 RVT) into most
crossings, and the crossing and the partition's hold lost the margin that
the repeater gave; its gain did not justify that.

The estimates say that C and D reach about -1.0 mW in the partition, and D
about -0.26 mW at the top's own cells, against the -2.07 and -1.80 mW that
the goals ask. Run 25 built C and D at both levels.
