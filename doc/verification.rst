Verification
============

Two self-checking testbenches are written from the Interface chapter, apart
from the RTL. The top-level bench (``tb/vrf_top_tb.sv``) drives ``vrf_top``
as the decoder, the lane clusters and the ring host would, and checks every
result against the reference model (``model/vrf_model_pkg.sv``). The
partition bench (``tb/vrf_partition_tb.sv``) drives one ``vrf_partition``
as the spine would and measures its pipeline stations at its own ports. Both
run under the sign-off tool's bench, coverage and mutant checks in CI.

Top-level runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - 16 or more patterns loaded over the ring, then one permute every cycle
       with a new pattern and source each cycle, every result read back and
       checked; prints ``FIGURE permute_gbps`` over the steady window and
       the power window's edges; a row staged in every partition during the
       window is committed and checked after it
   * - ``lanes``
     - both read ports, byte-masked lane writes, reads 4 to 7 cycles after a
       write, read with permute, permute with write
   * - ``ring``
     - staging, commit, commit with nothing staged, overrun, status while
       staged, clear, commit with permute, reload of a pattern in use (every
       result wholly old or wholly new, switching at the commit)
   * - ``parity``
     - a row with bad parity, the first error's index held, no torn index
       across many status reads
   * - ``named``
     - the 128-point FFT bit reversal and the NR polar sub-block interleaver
       rows from ``tests/cases``, checked against the permutations
       themselves
   * - ``resets``
     - each reset alone in mid-traffic, both together, at minimum length,
       across the frame end and handshake window of a row, the first
       accepted cycle after each reset, a ring reset meeting a commit

The workload run measured 1132.5 Gb/s on the RTL (signoff bench figure
``bench_permute_gbps``), against at least 1130.

ECO round 1 runs
----------------

ECO round 1 adds a clear sweep to the ``parity`` run of both benches, as
patches in ``eco/tb`` that the build applies to copies of the frozen
benches. After the run's own parity checks, two clear-status frames go to
one node at every spacing from 1 to 10 ``ring_clk`` cycles, and a permute
of a bad-parity pattern has its E4 at each ``clk`` cycle around the second
header: in the partition from 11 cycles before to 16 after the header's
sample on ``ring_rx``, at the top on all four nodes from 11 cycles before
to 5 after the header reaches the node. A second bad pattern has its E4
just after the drop window. Ten status reads follow, every 3 ``ring_clk``
cycles, starting 1, 2 and 3 cycles after the second header. The run fails
when a read shows ``parity`` and a later one does not, when the index
changes while the flag is set or names neither error, when a read after
the second header reaches the node shows an error whose E4 came before it,
and when a read whose status slot reaches the node 5 or more edges after an
error's E4 and the end of its drop window does not show it. A copy of the
node that never captures the flag and one that blanks it for 16 cycles
after a clear both fail it, and so does each mutant of the round's new
logic that survived the sweep's first form (a pending clear that never
raises its request, ``clear_pending`` left out of ``clear_in_progress``,
and the ring reset inverted in the pending flag's reset).

``make eco-bench-released`` runs the patched benches on the frozen RTL and
passes only if exactly the ``parity`` runs fail, which they do (partition
seed 5, top seeds 1 and 2); on the patched RTL all twelve runs of each
bench pass. ``+test=parity_clear`` runs the sweep alone.

Power window
------------

Power and IR drop are signed off over the window that the specification
defines in section Power workload. The top takes it from run ``workload``,
the partition from run ``permute``, which loads 48 patterns and runs the
window before its random traffic. Every operation in the window is checked
as in the rest of the run, and after it the row that the ring staged is
committed and a permute with it is checked.

Each bench fails the run when the window holds fewer than 2,000 core
cycles, when an edge inside it lacks an accepted read with permute behind
the eight (partition: seven) before it, each with a new ``ra`` and pattern,
or when the ring strobe is 0 on a ``ring_clk`` edge inside it. Scratch
copies failed as they should with a window of 1,024 permutes, with one
operation without permute, and with a gap in the ring traffic, at both
levels.

.. list-table::
   :header-rows: 1

   * - bench run
     - window (ns, RTL)
     - core cycles
     - ring bytes
   * - top ``workload`` seed 1
     - 42,248.6 to 44,093.2
     - 2,040
     - 185
   * - partition ``permute`` seed 3
     - 26,266.4 to 28,111.0
     - 2,040
     - 184

On the final netlist the gate-level power run finds its own window, since
its random starts move the traffic (partition 26,336.9 to 28,181.6 ns in
run 21). Not checked: that ``rb``, ``rd`` and the lane inputs are random
(they are drawn at random, but no check looks at them), and a few ring
bytes that fall just before the window's first edge.

Stations
--------

The partition bench's ``stations`` runs probe each station twice: the new
value must be absent after the edge before its own and present after it.
With S the edge at which the ``cmd_`` ports are sampled (E1), it shows
``lane_opa`` and ``lane_opb`` at S+2 (E3), ``fwd_data`` and ``fwd_switch`` at
S+3 (E4), ``ret_data`` and ``lane_result`` sampled at S+6 (E7), and the write
at S+7 (E8), with the bypass at a distance of 6. The top bench shows the
write visible to a read issued 6 cycles after the write's issue and not 5.
The specification's latency derivation combines the two.

Mutants
-------

Both levels pass the sign-off tool's bars. The survivors of the last runs,
and why each is left, are listed here.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - status
   * - partition
     - ``vrf_partition.sv`` ``!permute_e1`` stuck at 1 in the lane-write flag
     - Equivalent at the ports. The extra load of the lane result register
       on a permute with write is never used, because the write select and
       mask follow the permute flag and every later lane write reloads the
       register before its own E8.
   * - partition
     - ``vrf_bank_ram.sv`` read enable of a copy-B bank stuck at 1
     - Equivalent at the ports. Operand B is captured only after a real read
       of the same address, so the extra reads never reach a port. Shift
       mode is not functional.
   * - top
     - ``vrf_partition.sv`` reset term of the lane-write pipeline flags
       after E2
     - Equivalent at the ports. The bank write enable carries the reset
       itself, the E2 flag is cleared by the reset, so the later stages are
       empty within 6 cycles of a reset that lasts at least 64, and every
       later lane write reloads the lane result register before its own
       E8. The partition bench kills it at the partition's ports with one-
       and two-cycle reset pulses.
   * - top
     - ``vrf_ring_node.sv`` core reset term of the byte-take enable
     - Equivalent at the ports. The collection flag is cleared by the same
       reset, so at most one byte enters the buffer, and no request follows
       before a whole new frame has shifted through it.

Four-state check
----------------

``make xcheck`` simulates ``vrf_top`` in Icarus with every data input
unknown, holds both resets for their minimum length, and then samples the
control outputs (``ring_tx_strobe``, ``scan_out``) on every ``ring_clk`` edge
while no-operation issues with unknown fields arrive. It passes with 58
samples. On a copy of the RTL in which the spine's ring output strobe was
made to depend on the unknown ring data, it failed on all 58 samples, as it
should.

Gate-level runs
---------------

The sign-off tool's gatesim check runs every bench run on the synthesized
and on the final netlist, from three random starts and from all ones; at
the top the partitions are simulated from their RTL. In runs 20 and 22, releases 1.0 and 1.1,
all 24 runs passed at each level, and in run 28 (release 1.3) all 24 runs
of the round's patched benches passed on its netlists. Both benches print the pipeline's latencies as
``LATENCY`` lines and fail when one exceeds its limit. On the final
partition netlist the ``stations`` run prints::

    LATENCY cmd to bank write 7 cycles (first read to see it issued 6 cycles after), issue register to bank write 8 cycles
    LATENCY forward register to return register 3 cycles, forward register to spine input register at most 2

and on the final top netlist the ``lanes`` run prints::

    LATENCY issue register to bank write 8 cycles (permute, first read to see it issued 6 cycles after)
    LATENCY issue register to bank write 8 cycles (lane write, first read to see it issued 6 cycles after)

The forward-register-to-spine-input-register step itself, 1 cycle, was
timed on a fully gate-level top (partitions from their netlist too) of runs
10 and 11 by a probe compiled with the bench for that run only
(``runs/14_gate_level_latency.rst``). With the bank write one cycle late
both benches report 9 cycles and fail, and with ``fwd_data`` one cycle
early the partition bench reports "at most 3" and fails.

Scan shift
----------

``make scan-shift-partition`` and ``make scan-shift-top`` trace every chain
of the final netlists from ``scan_in[k]`` to ``scan_out[k]`` and simulate
them in Verilator with ``scan_en`` held at 1, the cells modelled from the
kit's Liberty files. A chain passes only if exactly one delay and one
polarity reproduce the shifted pattern, and they equal the traced length,
the traced polarity and the flow's chain report (``tests/scan/README.md``).
On run 20 both partition chains (2,576 and 294 flip-flops) pass in 43 s,
and all ten top chains in 94 s. On run 28, ECO round 1, chain 1 holds the
round's new register (295 flip-flops), and every chain of both levels
passes (42 s and 83 s). Broken copies of the netlist (an SI pin
moved, a chain element removed, one SE pin tied low) each fail.

Scan enable proof
-----------------

``func`` does not time the setup of the scan inputs, since ``scan_en`` is
held low there. ``make scan-enable-proof`` reads both final netlists and the
kit's Liberty, propagates ``scan_en`` at 0 and at 1, and requires SE to
follow ``scan_en`` on every scan flip-flop and every clock gate's test pin,
and each scan input to reach only SI pins through buffers. On run 20 it
passes on 13,786 scan flip-flops and 57 clock gates, and on run 28 on
13,790. It fails on netlist copies with one SE tied high, one SE tied low,
or a scan input wired to a D pin, and on a missing Liberty file.

Known gaps
----------

- The scan shift simulation has zero delay. Hold in shift mode rests on
  static timing of the ``shift`` mode alone.
- A core reset is seen at edge S, the 3rd or 4th ``clk`` edge after
  ``rst_n`` falls (Interface chapter, section Resets). The benches predate
  that rule and accept either outcome where an operation meets the reset.
  The top-level bench accepts, in each partition, a cut of the writes in
  flight at any of the 9 edges from the first low sample of ``rst_n``. The
  partition bench accepts either outcome for an operation whose E8, E2 or
  E3 is the first edge at which its ``rst`` is sampled high (S+1 at the
  top), and stops checking the register or pattern concerned until it is
  rewritten.
- The benches are frozen with the RTL and predate the Interface chapter's
  rules for port A after a commit with permute and no read, for commit with
  permute and write, and for overrun across a core reset. Neither bench
  checks the first two. The top-level bench does not check the third, which
  the partition bench checks at its own ports in run ``core_reset``.
- The hop-count node field cannot be told apart from direct addressing at
  the top's ports. The partition bench checks the decrement.
- In the partition bench, ``bad_row()`` draws the random bit index of its
  flip twice under Verilator, so about 23% of its rows keep good parity and
  the ``parity`` run tests fewer bad rows than it intends. The frozen bench
  keeps it, and the clear sweep uses a row maker of its own.
- Verilator stops at the first ``$error``, so a failing run reports only its
  first mismatch.
- The power window uses random data. A pattern that inverts every data bit
  on every cycle would draw more, and no run measures it.
