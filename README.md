# Egilsay-VRF

Egilsay-VRF is the vector register file and permute network of a
software-radio baseband DSP, in ASAP7 at 1105.92 MHz. It holds 64 vectors of
1024 bits (128 byte elements), reads two operands and writes one result per
cycle for the lane clusters, and permutes one vector every cycle through a
128-input Benes network with a pattern chosen per operation from 256 stored
patterns, for 1132.5 Gb/s. The block is four hardened mirrored partitions
(`vrf_partition`, 32 elements each) around a spine (`vrf_spine` inside
`vrf_top`) that holds the middle network stages, issue control and the
register ring node.

![floorplan of the top level, ECO round 1 (run 28): the four partitions, the spine with its side columns of input (green) and output (magenta) registers, the sensor keep-out with its path to the north edge, and the placement density](runs/floorplan_top.png)

Release 1.3 is ECO round 1 on release 1.1's layout. Its register ring
keeps a parity flag that a status read has shown until a later clear or
reset, and it leaves a path from the sensor keep-out to the die's north
edge for the sensor's wires (see Release 1.3).
Both levels meet every target of the specification but the power goals
that the locked limits added in release 1.2, 10% under release 1.1's
standard-cell power: the round's sign-off runs give SIGNOFF OPEN at both
levels with 28 checks passed and only those goals open (at the top also the
levels check, which reads the partition's OPEN verdict), and every own
check passes (runs 27 and 28). The design is therefore not signed off. The
testbench's known gaps and the goals stand in `signoff/pending` as rows
(see Status).

The RTL is frozen at commit `ba30ec0` (Partition, spine and top RTL). The
partition and die outline are derived from it in the Egilsay-VRF
specification, section RTL freeze.

## Release 1.3

Release 1.3 is ECO round 1, built and signed off from commit `e7f422f`. It
is release 1.1's layout with two scripted ECOs on it, under the
requirements' rule for ECOs: the frozen RTL, benches and scripts stay as
they are and rebuild the released databases, the changes to the RTL and
the benches are patches in `eco/` that make applies to copies, and each
level has its own sign-off configuration (`signoff/eco/`) with the same
limits and a `[frozen]` table. `make eco` builds the round on the frozen
databases, and `make signoff` builds both and signs off the round.

- The parity clear handshake. The ring node starts a clear request only
  from an idle handshake, so a parity flag that a status read has shown
  stays set until a later clear or reset (`eco/rtl/vrf_ring_node.patch`,
  and the specification, section Pattern staging, commit and the ring).
  `eco/cone.py` takes the changed registers' cones from the patched
  netlist, and `eco/partition_patch.tcl` puts them on the routed partition
  in place of the old ones, with the new register on scan chain 1: 65 cells
  added and 31 removed, every other cell in its place. Equivalence with the
  patched netlist and with the patched RTL is proved for all 2,871
  registers.
- The sensor path. `eco/top_patch.tcl` leaves a path of 4.752 um from the
  keep-out's north edge to the die's, open on M3 and M5, with no cell and
  no wire, via or supply shape of the block there (integration notes,
  section Sensor keep-out). 89 cells moved by at most 3.5 um and 132 nets
  were routed again around it.
- The bench patches add a clear sweep to the `parity` runs of both
  benches. On the frozen RTL the parity runs fail and every other run
  passes (`make eco-bench-released`); on the patched RTL and on both
  netlists of each level every run passes.

| figure | release 1.2 (run 26) | release 1.3 (run 28) |
|---|---|---|
| partition setup / hold at sign-off | +2.7 / +9.7 ps | +2.3 / +9.6 ps |
| top setup / hold at sign-off | +95.4 / +12.1 ps | +95.4 / +12.0 ps |
| flat timing, worst of four contexts | setup +8.18 ps, hold +6.25 ps, 0 segment misses | setup +9.23 ps, hold +5.60 ps, 0 segment misses |
| partition power at TT | 89.18 mW, standard cells 20.47 | 89.18 mW, standard cells 20.47 |
| top power at TT | 374.31 mW, own cells 17.60 | 374.31 mW, own cells 17.59 |
| IR drop, sum (limit 3%) | VDD 2.047%, VSS 2.433% | VDD 2.047%, VSS 2.431% |
| cells, partition / top / all | 21,034 / 19,156 / 103,292 | 21,068 / 19,146 / 103,418 |
| partition scan chains | 2,576 and 294 flip-flops | 2,576 and 295 flip-flops |
| sensor path | none | 0 cells, 0 wires, vias or supply shapes on M3 and M5 |

The round starts from run 27's rebuild of release 1.2's databases. Its
partition has release 1.2's 21,034 cells and its top 19,146, where runs 20
and 22 counted 19,156; the round keeps every cell of that top but taps,
and its sign-off figures differ from release 1.2's by less than 0.1 ps of
slack and 0.7 um2 of cell area (runs/28_eco_round_1.rst).

After each patch the round runs the flow's extraction, fill and final
stages, and not its repair stage (`flow/eco.tcl`), which stops with
RSZ-0074 on a database read back from the final stage; both patches meet
setup and hold on their extraction without it.

## Release 1.2

Release 1.2 is commit `2d6a804`. **It misses its power goals.** The locked
limits ask for the standard cells 10% under release 1.1 at the sustained
permute rate (at most 18.4 mW in the partition and 15.8 mW for the top's
own cells) and for the totals that follow (87.2 and 364.6 mW). Release 1.2
keeps release 1.1's layout, whose standard cells draw 20.47 and 17.60 mW,
so both levels give SIGNOFF OPEN rather than PASS: every other check
passes, except that the top's levels check, which reads the partition's
OPEN verdict, is open with them. The four goals stand as rows in
`signoff/pending` with the figures and what limits them.

What release 1.2 adds to release 1.1:

- `make signoff` runs on a machine whose ImageMagick has no default font:
  the power density maps name their font (DejaVu Sans), which the required
  tools now list, and stop with its path and package where it is missing.
- `tools/power_breakdown.py` groups each level's standard-cell power by the
  inserter that made each cell, by cell and by threshold flavour, and
  traces placement-repair and hold buffers to the nets they serve (run 23,
  on release 1.1). It fails on a table that does not sum to the sign-off
  figures, on an instance missing from the netlist and on a line that does
  not parse, each seen once. `flow/power_estimate.tcl` estimates the power
  of any stage's database with a sign-off run's activity; on release 1.1's
  final partition it gives the sign-off figure exactly.
- The power goals in the sign-off configurations, and the record of what
  was tried against them.

What was tried (runs 23 to 25):

| attempt | judged at | standard cells, mW | outcome |
|---|---|---|---|
| placement without the kept timing-driven repair | placement, estimate | partition +0.18 | not taken |
| smaller or RVT clock leaves | clock tree, estimate | partition -0.04 to -0.07, with 14 to 62 ps of setup lost | not taken |
| feedthrough without its repeater | global route, estimate; ECO round | partition -0.41, the crossing at +2.0 ps, hold +0.3 ps before the ECO's routing | not taken |
| hold repair with the kit's hold cells (HB1xp67 to HB4xp67) | global route, estimate | partition -0.60 | built in run 25 |
| threshold swaps on the routed database (stage `15_recover` of commit `ceacaba`) | routed database, estimate | partition -0.36, top -0.26 on release 1.1 | built in run 25 |
| both, at both levels | sign-off of the partition, flat timing of both | partition 19.45 (88.16 mW in all), SIGNOFF OPEN with 27 checks passed; top 17.10 by estimate | not released: flat timing missed seven of the bus plan's segment budgets at the top |

Run 25's partition is the best reached: 5.0% under release 1.1, with setup
+3.8 ps and hold +10.0 ps at sign-off. At the top, the threshold swaps
slowed the spine's port registers and buffers inside strips (return data
up to 183.4 ps of its 170 ps budget, command 459.3 of 450), and the hold
cells, slow at SS, lengthened the lane inputs' north strip to 137.1 ps of
its 130 ps budget. Keeping both changes in the partition alone needs a
change to scripts that both levels read, and so a rebuild of both levels
from the clock tree with sign-off and own checks, which did not fit in
this release. Even run 25's partition misses its goal by 1.05 mW: most of
what remains is the registers' clock pins, the clock tree and the long
wires of the switch network, the feedthrough and the ports at the window's
activity, which no cell-level change reached.

Run 26 is release 1.2's sign-off: `make signoff SIGNOFF_ARGS=--record` of
a clean clone of commit `2d6a804`, on a copy of run 22's build. Release
1.2's flow files are release 1.1's, so every stage was up to date and make
ran the two sign-off runs with the lock beside the clone, the own checks
and the power density maps (with the font named), and exited 0 after 44
minutes. Both levels gave SIGNOFF OPEN with 27 checks passed: at the
partition only the power goals are open, and at the top the goals and the
levels check, which reads the partition's OPEN verdict. Every figure equals
run 22's, and `--record` added `cell_power_mw` (20.4656 and 17.5987 mW) to
`runs/signoff.csv`. The own checks pass as in run 22: flat timing with 0
misses (setup +8.18 ps, hold +6.25 ps), both scan shift tests, the scan
enable proof, the target checks with the IR sum 2.047% VDD and 2.433% VSS,
and the four-state check. `signoff run --release`, whose bars allow
nothing open, gave SIGNOFF FAIL at both levels on the goals alone (28
checks passed at each level; at the top also the levels check), and `make
handoff` passed its check. A clean-checkout `make signoff` that rebuilds
release 1.2 from the RTL was started and stopped unfinished, since it could
not end within this release's time; run 22 is that build of the same flow
files (commit `1e5cd68`), and the reproduction
described under Release 1.1 built it again on another machine.

| figure | releases 1.1 and 1.2, one layout (run 22, `1e5cd68`; run 26, `2d6a804`) | best partition built (run 25, `ceacaba`, not released) |
|---|---|---|
| partition power at TT | 89.18 mW: standard cells 20.47 (clock 2.76, sequential 5.20, combinational 12.50), macros 68.71 | 88.16 mW: standard cells 19.45 (clock 2.73, sequential 5.04, combinational 11.68), macros 68.71 |
| top power at TT | 374.31 mW: own cells 17.60 (clock 2.22, sequential 6.15, combinational 9.23), four partitions 356.71 | own cells 17.10 mW by estimate, with the recovery; not signed off |
| partition cells by origin (placed) | 21,034: registers 2,870, synthesis logic 7,460 and buffers 2,130, port buffers 1,975, feedthrough 1,120, placement repair 1,631, design and timing repair 611, hold buffers 2,856 (BUFx2), clock tree 359 | 19,922: the same but design and timing repair 629 and hold cells 1,726 (HB4xp67); 2,534 registers RVT |
| partition setup / hold at sign-off | +2.7 / +9.7 ps | +3.8 / +10.0 ps |
| top setup / hold at sign-off | +95.4 / +12.1 ps | not signed off |
| flat timing, worst of four contexts | setup +8.18 ps, hold +6.25 ps, 0 segment misses | setup +10.60 ps, hold +2.14 ps; 2 segment misses with the hold cells alone at the top, 7 with the recovery too |
| IR drop, sum (limit 3%) | VDD 2.047%, VSS 2.433% | partition VDD 0.956% (as release 1.1); sum not measured |

## Release 1.1

Release 1.1 is commit `1e5cd68`. It signs off power and static IR drop
over the window that the specification defines in section Power workload:
2,040 cycles of a read and a permute on every cycle, each with a new
pattern, with the register ring at its full byte rate. The RTL, the layout,
the outline and the pins are those of release 1.0. The changes are the
power window in both testbenches and sign-off configurations, the recorded
figures, and the power density maps (`make power-density`).

Run 21 signed off both levels on the release 1.0 layout with the new window
and recorded its figures. Run 22 built commit `1e5cd68` in a clean clone
with one `make signoff` (2 hours 30 minutes at 8 threads): both levels
from the RTL to GDS, both sign-off runs with the record compared, the own checks and
the power density maps. Its layout equals release 1.0's (equal DEF at both
levels), and every sign-off figure equals run 21's, so the record check
passed. `signoff run --release` then gave SIGNOFF PASS on both levels of
that build, and `make handoff` passed its check there. The commits after
it change only the README, the run records and the documents.

A later reproduction built commit `1a07bad` (release 1.1 with these
documents) by one `make signoff` from a clean checkout on another machine.
Both sign-off runs passed with the lock and record compared (29 and 30
passed), every own check passed and every figure equalled run 22's, but
`make signoff` stopped after 2 hours 7 minutes at the power density
pictures: that machine's ImageMagick had no default font, and `convert
-annotate` failed with "unable to read font". Release 1.1's release
command is therefore not reproducible as it was documented. Since release
1.2 the pictures name their font and the required tools list it (see
Building and testing).

| figure | release 1.1 (sustained rate) | run, commit |
|---|---|---|
| partition power at TT | 89.18 mW: standard cells 20.47 (clock 2.76, sequential 5.20, combinational 12.50), macros 68.71 (13.6 stated, 55.11 placeholder Liberty) | run 21 (`074aa53` on the 1.0 layout), run 22 (`1e5cd68`) |
| top power at TT | 374.31 mW: the top's own cells 17.60 (clock 2.22, sequential 6.15, combinational 9.23), four partitions 356.71 | run 21, run 22 |
| annotated pins | 100% of 63,502 (partition) and of 64,428 (top) | run 21, run 22 |
| IR drop, partition (limit 1.0%) | VDD 0.956%, VSS 0.938% | run 21, run 22 |
| IR drop, top (limit 2.0%) | VDD 1.091%, VSS 1.495% | run 21, run 22 |
| IR drop, sum (limit 3%) | VDD 2.047%, VSS 2.433% | target checks, run 21, run 22 |
| power density peak | 3,122 W/cm2 on the bank macros; 29.7 um from the sensor keep-out at the nearest; the keep-out's bins at most 6 W/cm2 | `make power-density`, run 21 |

## Release 1.0

Release 1.0 is commit `5df41b6`. Run 20 built it in a clean clone with one
`make signoff` (2 hours 29 minutes at 8 threads): both levels from the RTL
to GDS, both sign-off runs and the own checks. It rebuilt partition run 17 byte
for byte and the routed top of run 19 line for line (equal DEF), and its
sign-off figures equal those recorded from runs 17 and 19 in
`runs/signoff.csv` at the time, so the figures below name the runs that
first gave them. `signoff run --release` then gave SIGNOFF PASS on both
levels of that build, and `make handoff` wrote the hand-off views and passed
their check there (see the integration notes). An earlier state, commit
`3210441`, was named release 1.0 while its top (run 18) still missed port
skew; release 1.0 replaced it.

Release 1.0 took power from other windows: the partition from its bench's
first run (`stations`, 14,071 ns of station probes and partial traffic)
and the top from its whole `workload` run (43,773 ns, of which the steady
permutes were about 4%). There the partition drew 75.65 mW (standard
cells 7.17, macros 68.48, of which 13.6 stated and 54.88 placeholder
Liberty) and the top 311.07 mW (its own cells 8.45, four partitions
302.61), and the IR drop was 0.954% VDD and 0.92% VSS in the partition,
0.93% VDD and 1.51% VSS at the top, 1.88% VDD and 2.43% VSS in sum (runs 17
and 19). Release 1.1 replaces these figures.

## Targets and measured results

Figures are from run 28 (ECO round 1, release 1.3) and the own checks on
its build unless the row names another run. Runs 17, 19 and 20 (release
1.0) and runs 21 and 22 (release 1.1) measured the same layout before the
round.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 904.22 ps, WNS >= 0 | partition +2.3 ps; top +95.4 ps (sign-off, partitions by their views); flat across both levels +9.2 ps in the worst of the four contexts | runs/28 |
| hold at FF | >= 0 | partition +9.6 ps; top +12.0 ps (sign-off); flat +5.6 ps | runs/28 |
| sustained permute throughput | >= 1130 Gb/s | 1132.5 Gb/s over the checked steady window (top bench `+test=workload`, sign-off figure `bench_permute_gbps`); the same bench passes on the final netlists (gatesim) | runs/17, runs/28 |
| issue register to bank write | at most 8 cycles | 8, printed by both benches on the final netlists (`LATENCY` lines of the gatesim runs `stations` and `lanes`) | runs/14, runs/17; the gatesim runs pass on run 28's netlists |
| partition forward register to spine input register | at most 2 cycles | 1 on the full gate-level top of runs 10 and 11, at most 2 by the partition bench on run 17's netlist | runs/14, runs/17 |
| partition starting utilization | 46% | 46.32% (floorplan check); 51.00% of the core after routing, macros included | runs/17, runs/28 |
| die | 528.576 x 145.920 um (frozen) | 77,130 um2, 3.62 times as wide as tall against about four in the requirements (the specification, section RTL freeze, explains the ratio) | sign-off goals |
| channels between partitions | at most 10 um | 5.016 um | target checks |
| sensor keep-out 24 x 30 um, no cells, no M1 to M6 routing | met | 0 cells and 0 wires or vias on M1 to M6 inside the box | target checks, runs/28 |
| a way out of the keep-out for the sensor's wires | a path to the north edge, open in the abstract | 4.752 um wide on M3 and M5 from the box to the die's north edge: 0 cells, 0 wires, vias or supply shapes there, open in the abstract and the GDS | target checks and hand-off check, runs/28 |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | target checks |
| static IR drop per rail, at the sustained permute rate | 3% (1.0% partition, 2.0% top) | partition 0.956% VDD, 0.938% VSS; top 1.091% VDD, 1.493% VSS; sum 2.047% VDD, 2.431% VSS | runs/28 |
| power at the sustained permute rate, TT | reported | partition 89.18 mW, top 374.31 mW (see Release 1.1 for the parts) | runs/22, runs/28 |
| standard-cell power at the sustained rate (goal of release 1.2, locked limits) | partition at most 18.4 mW, the top's own cells at most 15.8 mW; totals at most 87.2 and 364.6 mW | **missed**: 20.47 and 17.59 mW, totals 89.18 and 374.31 mW; the best partition built drew 19.45 mW (88.16 in all) and was not released with its top | runs/25, runs/28 |
| clock-pin slew | at most 60 ps | partition 35.8 ps; top 36.8 ps (at TT) | runs/28 |
| clock skew at port registers | sign-off's port skew limit (45.2 ps) | partition 33.6 ps; top 11.9 ps | runs/28 |
| clock balance across levels | `clk` within 25 ps; `ring_clk` ring links within +70 ps (the specification, section Ring clock balance across levels) | `clk` partition registers -14.8 to -2.1 ps from the spine's mean, pins 12.7 ps apart; ring links -29.5 to +16.8 ps | target checks, runs/28 |
| coverage | 90% lines and branches | 100% and 100% at both levels, on the frozen and on the patched RTL | CI, runs/28 |
| cells per partition (estimate 22,000) | reported | 13,665 at synthesis of the patched RTL (13,659 frozen), 21,068 placed after routing | runs/28 |
| cells in the top's own logic (estimate 14,000) | reported | 13,421 at synthesis, 19,146 placed after routing | runs/28 |
| cells in all, with four partitions (estimate about 102,000) | reported | 103,418 placed after routing (4 x 21,068 + 19,146) | target checks, runs/28 |

Figures from runs rest on typical-only SRAM views wherever a path crosses a
macro, and such figures are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | behavioural models of the two SRAM macros |
| `model/` | the SystemVerilog reference model |
| `tb/` | the top-level and partition testbenches |
| `tests/` | pattern rows for the FFT bit reversal and the NR polar sub-block interleaver, the four-state check and the scan shift test |
| `tools/` | the pattern generator, the report readers of the own checks, the power density map and the power breakdown |
| `flow/` | Yosys and OpenROAD scripts by stage, settings by stage, SDC by level and mode, the flat timing script and the power estimate of any stage |
| `eco/` | ECO round 1: the patches to copies of the frozen RTL and benches, the cone copy from the patched netlist, the two levels' patch scripts and the sensor path's place |
| `mk/` | make fragments for CI, the own checks and the ECO round (`mk/eco.mk`) |
| `signoff/` | sign-off configurations (the frozen levels', and the ECO round's in `signoff/eco/`), the locked limits, the generated supply feed points and the pending list |
| `doc/` | specification, interface, bus plan, review table, integration notes and verification |
| `runs/` | the runs table, run records, layout pictures and the sign-off figures |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
on the partition and on the top, for the frozen sources and for the ECO
round's patched copies, the four-state check on both, the flow through
global placement and scan stitching of the partition with its constraint,
macro and supply checks, the floorplan and scan check
(`flow/check_floorplan.tcl`) on both levels, and `signoff run --early` on
each level. On a clean clone of commit `e7f422f` it took 26 minutes.

`make all` builds both levels from the RTL to GDS, the ECO round on them
and both sets of hand-off views. `make signoff` builds the frozen levels
and the round, runs the sign-off tool on the round's two levels, then the
own checks on the round's databases and the power density maps (`make
signoff SIGNOFF_ARGS=--record` after a change that moves the recorded
figures); `make signoff-frozen` does the same for the frozen databases, as
releases 1.0 to 1.2 were signed off. Each stage writes a database under
`build/` and is redone only when the content of its inputs changes.

| target | what it writes |
|---|---|
| `make final-partition`, `make final-top` | each level to GDS, with the partition's timing views for the top |
| `make handoff` | the hand-off views in `build/handoff/` with their check (see the integration notes) |
| `make pin-order` | the decoder's and the lane clusters' pin orders in `doc/pin_order/` |
| `make pictures` | the floorplan pictures of both levels in `build/pictures/` |
| `make power-density` | power density maps of both levels from the sign-off runs' per-instance power, with the peak bins and their distance to the sensor keep-out, in `build/pictures/` (also run by `make signoff`) |
| `make own-checks` | the project's own checks below, on the frozen databases |
| `make eco` | ECO round 1 on the frozen databases: the patched sources in `build/eco/src/`, the partition's patched netlist and cones, both levels' patched layouts to GDS with the partition's new views, in `build/eco/` |
| `make eco-own-checks`, `make eco-handoff`, `make eco-pictures` | the own checks, the hand-off views with their check and the floorplan pictures of the round's databases |
| `make eco-bench-released` | the round's benches on the frozen RTL, which passes only if the `parity` runs fail and every other run passes |

Both levels' final chains run an ECO round between detailed routing and
fill: `flow/extract.tcl` extracts the routed database and fails on any net
without wire, `flow/eco.tcl` repairs slew, setup and hold on that
extraction with every changed net estimated, legalizes only new and resized
cells and routes again only the changed nets, and a second extraction
checks the result (`runs/13_partition_eco.rst`). `tools/power_breakdown.py` groups a sign-off
run's power by the inserter that made each cell, by cell and by flavour
(`runs/23_power_breakdown.rst`), and `flow/power_estimate.tcl`
estimates the power of any stage's database with a sign-off run's activity.

Required tools: `signoff` (the sign-off command, installed on the build
machine), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout, Python 3 with NumPy, ImageMagick (`convert`) and the
DejaVu Sans font (`/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf`, Debian
package `fonts-dejavu-core`) for the pictures' labels, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. ImageMagick has no default
font on every machine, so the power density maps name the font, and `make
power-density` stops with the font's path and package where it is missing.

### Own checks

The sign-off tool does not measure these, so `make own-checks` (part of
`make signoff-frozen`, and as `make eco-own-checks` of `make signoff`) runs
the project's own, each of which was seen to fail on a bad input:

| target | what it checks | result on the release 1.3 build (run 28) |
|---|---|---|
| `scan-shift-partition`, `scan-shift-top` | every scan chain of the final netlists shifts a pattern through in exactly its length (`tests/scan/`) | passes: both partition chains (2,576 and 295 flip-flops) and all ten top chains (42 s and 83 s) |
| `scan-enable-proof` | with `scan_en` at 0 every scan flip-flop's SE is 0, and each scan input reaches only SI pins, which the func setup exception on the scan inputs rests on (`tools/scan_enable_proof.py`) | passes: 13,790 scan flip-flops and 57 clock gates |
| `flat-timing` | both levels' netlists with their extracted parasitics in OpenSTA, in all four partition contexts, against the bus plan's segment budgets (`flow/flat_timing.tcl`) | passes: setup +9.2 ps and hold +5.6 ps in the worst of the four contexts, every segment budget met |
| `target-checks` | SLVT share, utilization, channels, the keep-out and, where the layout has one, the sensor path, the sum of both levels' IR drop, the partitions' current at the top, and clock arrival at the partition pins and across levels, with the ring links' limit from the specification (`flow/check_targets.tcl`) | passes: SLVT 0%, utilization 46.32%, channels 5.016 um, keep-out and sensor path empty, IR sum 2.047% VDD and 2.431% VSS, partition power, clock balance |
| `xcheck` | no control output of the top is unknown after reset in a four-state Icarus simulation (`tests/xcheck/`) | passes on the patched RTL (58 samples) |

The sensor path's part of the target checks failed on release 1.2's top,
which has no path (5,078 instances and 664 wire shapes on M3 and M5 there).

## Status

Closed: specification and interface, reference model, RTL (frozen), both
testbenches with coverage and mutants in CI and passing on the gate-level
netlists, with the two latencies printed and checked there, constraints
for both modes at both levels, both levels routed to GDS and signed off
(SIGNOFF PASS, runs 17 and 19, both again in run 20 from a clean checkout,
and with `--release`), flat timing and every segment budget of the bus
plan, the target checks, the ECO round in both final chains, the clock
trunk with repeaters and one balance target for the spine and the
partitions, the ring links' clock limit derived and met, the scan enable
proof for the scan inputs' func exception, the hand-off views with their
check, the pin orders and the integration notes, and power and static IR
drop at the sustained permute rate with both levels' power density maps
(release 1.1), and ECO round 1 with the parity clear handshake mended and
the sensor path (release 1.3).

Open, each a row in `signoff/pending`, since the sign-off tool accepts one
list of open items:

- The power goals of release 1.2 (keys `vrf_partition:goals:cell_power_mw`,
  `vrf_partition:goals:power_mw`, `vrf_top:goals:cell_power_mw`,
  `vrf_top:goals:power_mw`): release 1.3 draws 20.47 mW in the
  partition's standard cells against 18.4 and 17.59 mW in the top's own
  cells against 15.8 (89.18 and 374.31 mW in all, against 87.2 and 364.6).
  The best partition built, 19.45 mW (run 25), was not released with its
  top, which missed the bus plan's segment budgets (see Release 1.2).

The testbench's gaps (keys `tb:`):

- The scan shift test simulates the final netlists with zero delay, so
  hold in `shift` rests on static timing of that mode alone.
- The testbenches are frozen with the RTL and predate the Interface
  chapter's rules for port A after a commit with permute and no read, for
  commit with permute and write, and for overrun across a core reset.
  Neither checks the first two, and only the partition bench checks the
  third, at its own ports.
- The hop-count node field cannot be told apart from direct addressing at
  the top's ports; the partition bench checks the decrement.
- The partition bench's `bad_row()` draws its flip's bit index twice under
  Verilator, so about 23% of the `parity` run's rows keep good parity; the
  ECO round's clear sweep uses a row maker of its own.
- Verilator stops at the first `$error`, so a failing run reports only its
  first mismatch.

Known weaknesses, which no check misses: the partition's setup margin at
sign-off is only 2.3 ps, the worst signal slew at the top is 176.2 ps of
200 (at SS, on a scan hop into the spine's input registers), and the SRAM views
are typical-only, so figures on paths through a macro are estimates. The
power window uses random data, so a pattern that inverts every data bit on
every cycle would draw more than the signed-off figure. The IR drop margin
is 0.044 points in the partition (VDD 0.956% of 1.0%) and 0.57 points in
the sum (VSS 2.431% of 3%). Of the block's 374.3 mW, 220 mW is the kit's
placeholder macro Liberty, which the sign-off tool adds to the stated
macro draw. The flow's ECO round reads hold on estimated parasitics for
the nets it changed and can show a miss before its routing that the
extraction afterwards does not (-5.4 ps in release 1.1's top, -6.5 ps in
run 25's, +12.1 and +11.8 ps after extraction). The power recovery stage
of run 25 treats as interface only cells on a net that reaches a port or a
partition pin, which missed the spine's port registers behind their output
inverters and the buffers inside strips (runs/25). The ECO round's cone
copy follows a port through its own chain of buffers only while each net
has one load, and gives the new logic a buffer of its own after that; the
flow's repair stage does not run on the round's databases, so a later
round that needs repair must first give the global router complete routes
(runs/28). The ring node's pending clear relies on the ring reset's
minimum length to let an acknowledge of a request that the reset cut short
fall before the next clear (runs/28).
