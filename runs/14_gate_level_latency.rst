Latency counts on the final netlists
====================================

The two latency limits, at most 8 cycles from the issue register to the
bank write and at most 2 cycles from a partition's forward register to a
spine input register, are now printed by the testbenches as measured
counts. Until now they rested on the station probes and on the Egilsay-VRF
specification, section Latency derivation. The runs below count them on
the final netlists of partition run 10 (``build/vrf_partition/final.v``)
and top run 11 (``build/vrf_top/final.v``).

Measurement
-----------

Both benches pin a permute at edge S, a read of its destination one edge
before it and a read at each of the 8 edges after it. The operand edge is
the edge at which port A turns from the destination's old value to the
permute's source. The first read that returns the result takes the bank at
its own E2, so the write edge is that read's distance plus the operand
edge minus one. Every count is read off the ports, none is taken from the
station table.

- ``lanes`` (top bench) counts from the issue register, once for a permute
  and once for a lane write.
- ``stations`` (partition bench) counts from the edge at which ``cmd_`` is
  sampled (E1), one edge after the issue register. It also drives a
  different ``ret_data`` vector at each edge from S+3 to S+9, so the
  written value names the edge at which ``ret_data`` was sampled, and it
  times ``fwd_data`` from the same permute.

The partition bench cannot see the spine. It prints the spine's share,
from the forward register to the return register, and bounds the
forward-register-to-spine-input-register step by that share minus one,
since the crossing back from the spine output register takes at least one
edge. Both benches fail when a count exceeds its limit.

The top bench may not reach inside the design, so the step itself was
timed on the top netlist by a probe compiled with the bench for this run
only. It holds the bench as an instance, reads the QN pins of the 1,024
forward registers (``u_partition<p>.\fwd_data[k]_reg``) and of the spine
input registers (``\u_spine.spine_in_data[256p+k]_reg``), and at every
falling edge of ``clk`` compares the bits that toggled in the spine input
registers at the last edge with those that toggled in the forward
registers d edges earlier, for d = 0 to 3, after the first 200 edges. It
prints the first edges that disagree at d = 1 and a count for each d at
the end. Toggles are compared rather than values because a QN output may hold
either polarity. The probe's pin lists were written by::

    fwd = [f"bench.dut.u_partition{p}.\\fwd_data[{k}]_reg .QN" for p in range(4) for k in range(256)]
    spine = [f"bench.dut.\\u_spine.spine_in_data[{256 * p + k}]_reg .QN" for p in range(4) for k in range(256)]
    # each list reversed into a 1024-bit concatenation: forward_q, spine_in_q

Runs
----

The simulator is Verilator 5.046 with zero delay, as in the sign-off tool's
gatesim check. The cells come from the kit's typical Liberty files as the
scan shift test writes them (``cells.v`` and ``clock_gates.v`` of ``make
scan-shift-partition`` and ``make scan-shift-top`` on the same netlists),
and the SRAMs from ``sim/``. The top run is gate level throughout. Its four
partition instances are simulated from the partition netlist, whereas the
gatesim check at the top simulates them from RTL. In the commands,
``OUT`` is any output folder and holds the probe.

::

    verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style --top-module vrf_partition_tb --Mdir $OUT/partition -o bench \
      build/scan/vrf_partition/cells.v build/scan/vrf_partition/clock_gates.v \
      sim/fakeregfile_64x64.sv sim/fakeram_256x128.sv build/vrf_partition/final.v tb/vrf_partition_tb.sv
    $OUT/partition/bench +test=stations +seed=1 +period_ns=0.904225 +verilator+rand+reset+2 +verilator+seed+1

    verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style --top-module gate_latency_probe --Mdir $OUT/top -o bench -Imodel \
      build/scan/vrf_top/cells.v build/scan/vrf_top/clock_gates.v sim/fakeregfile_64x64.sv sim/fakeram_256x128.sv \
      build/vrf_partition/final.v build/vrf_top/final.v model/vrf_model_pkg.sv tb/vrf_top_tb.sv $OUT/gate_latency_probe.sv
    $OUT/top/bench +test=lanes +seed=1 +period_ns=0.904225 +verilator+rand+reset+2 +verilator+seed+1
    $OUT/top/bench +test=workload +seed=1 +period_ns=0.904225 +verilator+rand+reset+2 +verilator+seed+1

The ``stations`` run with seed 1 and the ``lanes`` run with seed 1 were
repeated from random starts 1 to 3 (``+verilator+rand+reset+2``) and from
all ones (``+verilator+rand+reset+1``), and ``stations`` with seed 12 and
``workload`` with seed 1 were run from random start 1 and from all ones.
Every run passed and printed the same counts. The compiles take 2 minutes
for the partition at one job and 3 minutes for the top at three jobs, and
each run takes under 2 seconds.

Partition netlist, ``stations``::

    LATENCY cmd to lane_opa 2 cycles, to fwd_data 3, ret_data sampled 6 cycles after cmd
    LATENCY cmd to bank write 7 cycles (first read to see it issued 6 cycles after), issue register to bank write 8 cycles
    LATENCY forward register to return register 3 cycles, forward register to spine input register at most 2
    BENCH PASS

Top netlist, ``lanes``, and the probe on ``workload``::

    LATENCY issue register to lane_opa 3 cycles
    LATENCY issue register to bank write 8 cycles (permute, first read to see it issued 6 cycles after)
    LATENCY issue register to bank write 8 cycles (lane write, first read to see it issued 6 cycles after)
    BENCH PASS

    PROBE edge 2571: 515 spine input bits toggle, 543 forward bits toggled one edge before, 262 differ
    PROBE forward register to spine input register, delay 0 edges: 27766 of 48209 edges disagree (17659 edges with spine input toggles)
    PROBE forward register to spine input register, delay 1 edges: 1 of 48209 edges disagree (17659 edges with spine input toggles)
    PROBE forward register to spine input register, delay 2 edges: 27766 of 48209 edges disagree (17659 edges with spine input toggles)
    PROBE forward register to spine input register, delay 3 edges: 27650 of 48209 edges disagree (17659 edges with spine input toggles)

The one edge that disagrees at a delay of 1 is the first permute after
power-up. Both registers load there for the first time, from unrelated
random start values, so their toggles differ in about half the bits. From
all ones the count is 0.

Counts
------

.. list-table::
   :header-rows: 1

   * - count
     - limit
     - partition netlist (run 10)
     - top netlist (run 11)
   * - issue register to bank write
     - 8
     - 8 (7 from ``cmd_``)
     - 8, permute and lane write
   * - forward register to spine input register
     - 2
     - at most 2 (3 to the return register)
     - 1, on 17,659 loads
   * - issue register to ``lane_opa``
     - none
     - 3 (2 from ``cmd_``)
     - 3

Checks of the checks
--------------------

Both new limits fail on broken copies of the RTL, which were built only for
this test. With the write port of ``vrf_banks`` registered once more, so
that the banks are written at E9, the top bench's ``lanes`` run prints

::

    LATENCY issue register to bank write 9 cycles (permute, first read to see it issued 7 cycles after)
    BENCH FAIL lanes: latency: issue register to bank write 9 cycles, limit 8 (time 9920.252 ns, clk edge 10971, ring edge 992)

and the partition bench's ``stations`` run prints ``issue register to
bank write 9 cycles`` and fails with ``latency: issue register to bank
write 9 cycles, limit 8``. With ``fwd_data`` driven straight from the
outbound stages, so that it appears at E3, the partition bench prints
``forward register to return register 4 cycles, forward register to spine
input register at most 3`` and fails with ``latency: forward register to
spine input register may take 3 cycles, limit 2``. The partition bench
prints only its first 40 errors, and the station checks fill them on the
second copy, so both partition runs were made with a copy of the bench
that prints every error. The latency messages came 9th and 108th, and
both runs end in ``BENCH FAIL``.

In CI, ``make ci-bench-partition ci-bench-top`` passes with the changed
benches: lines and branches 100%, mutants 28 of 30 and control mutants 20
of 20 at both levels, the same survivors as before. The sign-off tool's
gatesim check also passes with them, 24 of 24 runs at each level. On the
final netlists the logs of its 8 ``stations`` runs carry the three
partition lines above, and those of its 8 ``lanes`` runs the three top
lines, with the partitions simulated from RTL there.

Not checked
-----------

- The probe is not part of the repository and runs only on the top
  netlist, since it names netlist instances. A later top netlist with other
  register names needs new pin lists.
- The runs have zero delay, so they count edges and say nothing of timing,
  which the sign-off timing checks cover.
- The partition bench's forward-to-spine figure is a bound, not a count.
  The count of 1 comes from the probe alone.
