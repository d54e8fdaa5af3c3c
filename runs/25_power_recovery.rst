Run 25: both levels with hold cells and power recovery
======================================================

Run 25 is the working build of commit ``ceacaba``: attempts C (hold repair
with the kit's hold cells) and D (power recovery after the ECO extraction)
of run 24, on release 1.1's RTL, floorplans, pins and constraints. The
partition signed off with only the power goals open; the top missed the bus
plan's segment budgets in flat timing, so the run's layout was not
released. Stages
up to detailed placement were release 1.1's own (their inputs did not
change); both levels were rebuilt from the clock tree on. The sign-off runs
used ``--record``.

A first build of the partition (commit ``432dbba``) swapped 141 XOR2 cells
to their RVT twins, which the platform's dont-use list bars because their
fast view lacks arcs, so hold through them would go unchecked. Commit
``ceacaba`` leaves out every twin on that list (scan flip-flops and clock
gates, which are barred from synthesis only, stay allowed), and the
partition's recovery and everything after it were run again. Its sign-off
figures moved by 0.012 mW. Only the second build is reported below.

Partition
---------

The ECO round left setup at -0.24 ps in the flow's own view (release 1.1:
+1.75 ps), since the hold cells are slower at SS than the BUFx2 they
replace, and hold at +9.4 ps. The recovery stage's log::

    before: setup -0.24 ps, hold 9.39 ps (both views of scan_en), slew violations 0, RVT cells 8825
    setup rescue pass 0: 96 cells to LVT: setup 3.89 ps, hold 9.39 ps ...
    candidates: 7443 LVT cells outside the clock network and the interface
    after the 150 ps round: setup 3.78 ps, hold 9.53 ps ...
    power recovery: 6566 cells now RVT
    after: setup 3.78 ps, hold 9.53 ps (both views of scan_en), slew violations 0, RVT cells 15295

2,534 of the 2,870 scan flip-flops are now RVT. Sign-off::

    fail cell_power_mw: 19.448 (at most 18.4) [open: ...]
    fail power_mw: 88.158 (at most 87.2) [open: ...]
    SIGNOFF OPEN vrf_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +3.8 ps (release 1.1: +2.7), hold +10.0 ps (+9.7), IR drop
unchanged at 0.956% VDD. Placed cells 19,922 (21,034): 1,726 HB4xp67
stand where 2,856 BUFx2 stood. Power by origin
(``tools/power_breakdown.py``), in mW, release 1.1 in brackets::

    register              2870     5.037  (5.204)
    clock tree             359     2.734  (2.763)
    synthesis logic       7460     3.256  (3.395)
    synthesis buffer      2130     0.614  (0.641)
    port buffer           1975     1.913  (1.902)
    feedthrough           1120     2.393  (2.406)
    placement repair      1631     2.850  (2.843)
    design repair          494     0.225  (0.273)
    timing repair          135     0.064  (0.046)
    hold buffer           1726     0.362  (0.992)
    standard cells       19922    19.448 (20.466)

The hold buffers fell by 0.63 mW, and the registers, logic and
synthesis buffers, most of them now RVT, by 0.33 mW; the rest moved by
hundredths. The standard cells are 5.0% under release 1.1, against the 10%
that the goal asks, as run 24 estimated.

Top
---

The top was built from the floorplan on this partition's views, with the
hold cells in its repair. Its ECO round read hold at -6.5 ps before its
routing, on estimated parasitics for the changed nets (release 1.1's top
read -5.4 ps there and signed off at +12.1 ps); after the routing and the
extraction the recovery stage read setup +62.7 ps and hold +11.8 ps. The
stage swapped 3,837 of 3,839 candidates to RVT and left setup at +36.3 ps
and hold at +11.8 ps. By estimate (``flow/power_estimate.tcl`` with release
1.1's top activity) the top's own cells drew 17.36 mW with the hold cells
and 17.10 mW with the recovery too, against 17.60 mW in release 1.1 and
the 15.8 mW goal.

Flat timing (``make flat-timing``) then failed the bus plan's segment
budgets, which the top's own constraints do not hold:

.. list-table::
   :header-rows: 1

   * - segment (budget)
     - release 1.1 (run 22)
     - hold cells and recovery
     - hold cells alone
   * - return data, spine output register to spine pin and channel hop (170 ps)
     - met
     - 176.2 to 183.4 ps in four groups
     - met
   * - command and core reset, issue register to partition pin (450 ps)
     - met
     - 459.3 ps
     - met
   * - lane inputs, north strip and top port buffer (130 ps)
     - 34.7 to 57.2 ps
     - 132.7 and 137.1 ps
     - 132.7 and 137.1 ps

The recovery swapped the spine's port registers (whose QN nets reach the
partition pins only through an inverter, so the stage's interface rule did
not cover them) and buffers in the middle of strips. The hold cells put
HB4xp67, slow at SS (88 to 112 ps), into the lane inputs' strips, where the
top's minimum input budget of 0 ps asks for hold delay. Per-partition
setup and hold in flat timing held (setup +10.6 ps, hold +2.1 ps in the
east outer context). The top's sign-off run was stopped once flat timing
had failed.

Keeping the hold cells and the recovery in the partition alone needs a
change to scripts that both levels read (``flow/settings/cts.tcl``,
``flow/global_route.tcl``, ``flow/eco.tcl``, ``flow/power_recover.tcl``),
whose content the stages' stamps follow, so both levels would be built
again from the clock tree: about three and a half hours with sign-off and
the own checks, which did not fit in this release. Release 1.2 therefore
keeps release 1.1's layout (commit ``2d6a804``), and this run's flow stays
in commits ``ceacaba`` and ``bfbf346``. The way on: a level switch for the
hold cells and the recovery, the recovery's interface rule extended to
registers that face a port or partition pin through repeaters and to every
repeater of a strip, and a second hold pass with buffers alone where the
hold cells cannot meet a segment budget.
