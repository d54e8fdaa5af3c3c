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

![placed top level, run 01](runs/01_top_placed.png)

The design is **not signed off**. Both levels are placed at the target
clock. Clock trees, routing, GDS and the full sign-off runs are the open
work listed below.

## Targets and measured results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 904.22 ps, WNS >= 0 | placed with ideal clocks: partition +2.7 ps (run 06), top +127.9 ps (run 01), +141.2 ps with the tie cells beside their pins (run 04); partition at global routing -63.1 ps after repair (run 06) | runs/ |
| hold at FF | >= 0 | partition after its clock tree: -42.7 ps before the second hold pass, not closed | runs/02 |
| sustained permute throughput | >= 1130 Gb/s | 1132.5 Gb/s over the checked steady window (RTL) | top bench `+test=workload`, signoff bench figure `bench_permute_gbps` |
| issue register to bank write | at most 8 cycles | 8, by the partition bench's stations run and the top bench | tb |
| partition forward register to spine input register | at most 2 cycles | 1 (spine share E4 to E7 is 3 cycles) | tb |
| partition starting utilization | 46% | 46.28% (floorplan check) | runs/01 |
| channels between partitions | at most 10 um | 5.016 um (floorplan check) | runs/01 |
| sensor keep-out 24 x 30 um, no cells, no M1 to M6 routing | met | blockages present, 0 cells inside (floorplan check) | runs/01 |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | runs/01 |
| static IR drop per rail | 3% (1.0% partition, 2.0% top) | not yet run | |
| cells per partition (estimate 22,000) | reported | 13,669 at synthesis, 17,152 placed | runs/01 |
| cells in the top's own logic (estimate 14,000) | reported | 13,425 at synthesis (4 of them partition instances) | runs/01 |

Figures from runs rest on typical-only SRAM views wherever a path crosses a
macro, and such figures are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | behavioural models of the two SRAM macros |
| `model/` | the SystemVerilog reference model |
| `tb/` | the top-level and partition testbenches |
| `tests/cases/` | pattern rows for the FFT bit reversal and the NR polar sub-block interleaver, with their generator in `tools/` |
| `flow/` | Yosys and OpenROAD scripts by stage, settings by stage, SDC by level and mode |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, bus plan, review table and integration notes |
| `runs/` | the runs table, run records and layout pictures |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
on the partition and on the top, the flow through global placement and scan
stitching of the partition with its constraint, macro and supply checks, the
floorplan and scan check (`flow/check_floorplan.tcl`) on both levels, and
`signoff run --early` on each level. On a clean clone it took 9.5 minutes.

`make place-partition place-top` builds both levels through detailed
placement. Each stage writes a database under `build/` and is redone only
when the content of its inputs changes.

Required tools: `signoff` (the sign-off command, installed on the build
machine), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Status

Closed: specification and interface, reference model, RTL of both levels,
both testbenches (passing, with coverage and mutants in CI), constraints for
both modes at both levels, placement of both levels at the target clock, the
partition's clock tree, and the top's placement-stage congestion (13,339
overflow from tie cells placed far from their pins, 0 after run 04).

Open, with the runs that describe them:

- The partition is not routed. Its global route overflowed in the
  north-west corner, where the bank row met the outer edge (runs 03 and 05).
  With the bank row moved 6 um off that edge the overflow fell from 1,516
  to 180 and repair legalizes, but 10 feedthrough endpoints stay at up to
  -63 ps, because the northern feedthrough pins sit at the bank row's
  height and their wires cross the banks with no repeater rows (run 06).
  The side pin plan or repeater columns in the bank row come next.
- Hence no GDS, no routed views, no full `signoff run` at either level, no
  flat timing, no IR drop and no gate-level simulation yet. The top's clock
  tree waits for routed partition views.
- Clock-pin slew has not been measured on a built tree.
- Scan is inserted and stitched by the flow, and the floorplan check traces
  every chain, but no shift simulation has been run.
