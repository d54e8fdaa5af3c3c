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

![floorplan of the top level, run 18: the four partitions, the spine with its side columns of input (green) and output (magenta) registers, the sensor keep-out, and the placement density](runs/floorplan_top.png)

The design is **not signed off**. The partition is signed off: `signoff
run` gives SIGNOFF PASS for `vrf_partition` (run 17, also with `--release`).
The top is not: its sign-off run (run 18) passes 28 checks and misses one,
port skew, by 3.0 ps at one of its 32 port registers (the core reset
synchronizer's last stage, which ends a scan chain), so its verdict is
SIGNOFF OPEN with that row in `signoff/pending`, and its `--release` run
gives SIGNOFF FAIL. The own checks pass except flat timing's segment budgets, which miss
7 of the bus plan's budgets by 2 to 18 ps while setup and hold are met in
all four contexts. Every miss is listed under Status below and in
`signoff/pending`.

The RTL is frozen at commit `ba30ec0` (Partition, spine and top RTL). The
partition and die outline are derived from it in the Egilsay-VRF
specification, section RTL freeze.

## Release 1.0

Release 1.0 is commit `3210441`; the commit after it only adds the release
runs' verdicts to this page and to `runs/18_release_1_0.rst`. Its partition is run 17, built with `make
final-partition` and `make signoff` in a clean clone (commits `fd02c1c` and
`ba5896e`, which differ only in stages after detailed routing), and its top
is run 18, built with `make final-top` in a clean clone of commit `6c9a829`
on run 17's partition build. Both sign-off runs were made with `--record`,
and the own checks ran on the same build. A single `make signoff` from a
clean checkout of the release commit was not run; every stage's inputs in
it equal those of the runs above, so it would rebuild the same databases at
8 threads. The hand-off views are in `build/handoff/` after `make handoff`
(see the integration notes).

## Targets and measured results

Partition figures are from run 17 (commit `ba5896e`), top figures from run
18 (commit `6c9a829`), flat and target-check figures from the own checks on
that build, unless the row says otherwise.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 904.22 ps, WNS >= 0 | partition +2.7 ps; top +35.9 ps (sign-off, partitions by their views); flat across both levels +8.2 ps in the worst of the four contexts | runs/17, runs/18 |
| hold at FF | >= 0 | partition +9.7 ps; top +14.8 ps (sign-off); flat +8.6 ps | runs/17, runs/18 |
| sustained permute throughput | >= 1130 Gb/s | 1132.5 Gb/s over the checked steady window (top bench `+test=workload`, sign-off figure `bench_permute_gbps`); the same bench passes on the final netlists (gatesim) | runs/17 |
| issue register to bank write | at most 8 cycles | 8, printed by both benches on the final netlists (`LATENCY` lines of the gatesim runs `stations` and `lanes`) | runs/14, runs/17 |
| partition forward register to spine input register | at most 2 cycles | 1 on the full gate-level top of runs 10 and 11, at most 2 by the partition bench on run 17's netlist | runs/14, runs/17 |
| partition starting utilization | 46% | 46.32% (floorplan check); 50.98% of the core after routing, macros included | runs/17 |
| die | 528.576 x 145.920 um (frozen) | 77,130 um2, 3.62 times as wide as tall against about four in the requirements (the specification, section RTL freeze, explains the ratio) | sign-off goals |
| channels between partitions | at most 10 um | 5.016 um | target checks |
| sensor keep-out 24 x 30 um, no cells, no M1 to M6 routing | met | 0 cells and 0 wires or vias on M1 to M6 inside the box | target checks |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | target checks |
| static IR drop per rail | 3% (1.0% partition, 2.0% top) | partition 0.95% VDD, 0.92% VSS; top 0.93% VDD, 1.49% VSS; sum 1.88% VDD, 2.41% VSS | runs/17, runs/18 |
| clock-pin slew | at most 60 ps | partition 35.8 ps; top 42.2 ps (at TT) | runs/17, runs/18 |
| clock skew at port registers | sign-off's port skew limit (45.2 ps) | partition 33.4 ps; top 48.2 at one of 32 port registers (the miss below) ps | runs/17, runs/18 |
| clock balance across levels | `clk` within 25 ps; `ring_clk` ring links within +70 ps (the specification, section Ring clock balance across levels) | `clk` partition registers -5.6 to +5.7 ps from the spine's mean, pins 11.3 ps apart; ring links -32.1 to +18.3 ps | target checks |
| coverage | 90% lines and branches | 100% and 100% at both levels | CI, runs/17 |
| cells per partition (estimate 22,000) | reported | 13,659 at synthesis, 21,034 placed after routing | runs/17 |
| cells in the top's own logic (estimate 14,000) | reported | 13,421 at synthesis, 19,594 placed after routing | runs/18 |
| cells in all, with four partitions (estimate about 102,000) | reported | 103,730 placed after routing (4 x 21,034 + 19,594) | target checks |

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
| `tools/` | the pattern generator and the report readers of the own checks |
| `flow/` | Yosys and OpenROAD scripts by stage, settings by stage, SDC by level and mode, the flat timing script |
| `mk/` | make fragments for CI and the own checks |
| `signoff/` | sign-off configurations, the locked limits, the generated supply feed points and the pending list |
| `doc/` | specification, interface, bus plan, review table, integration notes and verification |
| `runs/` | the runs table, run records, layout pictures and the sign-off figures |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
on the partition and on the top, the four-state check, the flow through
global placement and scan stitching of the partition with its constraint,
macro and supply checks, the floorplan and scan check
(`flow/check_floorplan.tcl`) on both levels, and `signoff run --early` on
each level. On a clean clone it takes about 12 minutes.

`make all` builds both levels from the RTL to GDS and writes the hand-off
views (about 2 hours at 8 threads), and `make signoff` runs the sign-off
tool on both levels and then the own checks (`make signoff
SIGNOFF_ARGS=--record` after a change that moves the recorded figures).
Each stage writes a database under `build/` and is redone only when the
content of its inputs changes.

| target | what it writes |
|---|---|
| `make final-partition`, `make final-top` | each level to GDS, with the partition's timing views for the top |
| `make handoff` | the hand-off views in `build/handoff/` with their check (see the integration notes) |
| `make pin-order` | the decoder's and the lane clusters' pin orders in `doc/pin_order/` |
| `make pictures` | the floorplan pictures of both levels in `build/pictures/` |
| `make own-checks` | the project's own checks below |

Both levels' final chains run an ECO round between detailed routing and
fill: `flow/extract.tcl` extracts the routed database and fails on any net
without wire, `flow/eco.tcl` repairs slew, setup and hold on that
extraction with every changed net estimated, legalizes only new and resized
cells and routes again only the changed nets, and a second extraction
checks the result (`runs/13_partition_eco.rst`).

Required tools: `signoff` (the sign-off command, installed on the build
machine), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout, Python 3, ImageMagick (`convert`, for the pictures), and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

### Own checks

The sign-off tool does not measure these, so `make own-checks` (part of
`make signoff`) runs the project's own, each of which was seen to fail on a
bad input:

| target | what it checks | result on the release build |
|---|---|---|
| `scan-shift-partition`, `scan-shift-top` | every scan chain of the final netlists shifts a pattern through in exactly its length (`tests/scan/`) | passes: both partition chains and all ten top chains (42 s and 79 s) |
| `scan-enable-proof` | with `scan_en` at 0 every scan flip-flop's SE is 0, and each scan input reaches only SI pins, which the func setup exception on the scan inputs rests on (`tools/scan_enable_proof.py`) | passes: 13,786 scan flip-flops and 57 clock gates |
| `flat-timing` | both levels' netlists with their extracted parasitics in OpenSTA, in all four partition contexts, against the bus plan's segment budgets (`flow/flat_timing.tcl`) | fails: setup +8.2 ps and hold +8.6 ps in all four contexts, 7 segment budgets missed (see Status) |
| `target-checks` | SLVT share, utilization, channels, keep-out, the sum of both levels' IR drop, the partitions' current at the top, and clock arrival at the partition pins and across levels, with the ring links' limit from the specification (`flow/check_targets.tcl`) | passes: SLVT 0%, utilization 46.32%, channels 5.016 um, keep-out empty, IR sum 1.88% VDD and 2.41% VSS, partition power, clock balance |
| `xcheck` | no control output of the top is unknown after reset in a four-state Icarus simulation (`tests/xcheck/`) | passes (58 samples) |

## Status

Closed: specification and interface, reference model, RTL (frozen), both
testbenches with coverage and mutants in CI and passing on the gate-level
netlists, with the two latencies printed and checked there, constraints
for both modes at both levels, both levels routed to GDS, the partition
signed off (SIGNOFF PASS, run 17), the ECO round in both final chains, the
clock trunk with repeaters and one balance target for the spine and the
partitions, the ring links' clock limit derived and met, the scan
enable proof for the scan inputs' func exception, the hand-off views with
their check, the pin orders and the integration notes.

Open, with the runs that describe them (see `signoff/pending`):

- Top port skew (run 18): 48.2 ps against 45.2 ps at
  `u_spine.u_core_rst_sync.stage2_reg`, one of 32 port registers. The
  top's rule for far clock leaves, added in run 18 to close the clock slew
  of run 17, gave this register a leaf buffer of its own, 62 um from its
  driver, because it counts a register as facing a port only through its
  functional ports, and this one faces `scan_out[8]` only. The fix, not yet
  run, is to count the scan outputs in that rule as the sign-off tool does.
- Flat segment budgets (run 18): the lane outputs' north strip and top port
  buffer take 41.9 to 43.6 ps of 40, since the top's port buffer is a
  BUFx2, while the partition side uses 334 of its 474 ps; the spine output
  register to the spine pin takes 175.6 of 170 on the return data; and the
  issue register to the east outer partition's pin takes 468.0 of 450,
  because `u_spine.flush_q_reg` is placed at x = 177 um, 62 um west of
  the spine. Setup
  and hold are met on every one of these paths.
- The release run (`signoff run --release`) of the top fails on the port
  skew row above; the partition's passes.
- Not run: a single `make signoff` from a clean checkout of the release
  commit (see Release 1.0).

The sign-off tool accepts one list of open items, so the own checks' misses
and the testbench's known gaps stand in `signoff/pending` as project rows
(keys `flat:` and `tb:`).
