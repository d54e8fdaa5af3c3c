Egilsay-VRF specification
=========================

The design
----------

Egilsay-VRF is the vector register file and permute network of a
software-radio baseband DSP. It is built in ASAP7 for a core clock of
1105.92 MHz (period 904.22 ps, nine times the 122.88 MHz sample rate), and
the radio-unit SoC places one in each of its four DSPs.

The block holds 64 registers of 1024 bits. A register is a vector of 128
byte elements. A permute reads a register, passes it through a 128-input
Benes network set by one of 256 stored switch patterns (a standard's
interleaver or an FFT reordering, for example) and writes the result to a
register. One permute issues every cycle, each with a new pattern, so the
network carries 1024 bits x 1105.92 MHz = 1132.5 Gb/s. Every operation is
written back exactly 8 cycles after it issues.

The decoder issues one operation per cycle without back-pressure and
schedules all hazards itself. The lane clusters above the block take two
256-bit operands per partition and return results and load data with byte
enables. Patterns are computed by software and loaded over a register ring
that runs on its own 100 MHz clock.

The block is built as four hardened partitions of 32 elements each, two on
each side of a spine. A partition contains its slice of the register banks,
the operand capture and write-back bypass, the network stages that stay
within its elements, its share of the pattern store and a ring node. The
spine contains the middle network stages, which cross partitions, the issue
register, the reset synchronizers and the ring's entry and exit.

The ports, and everything that can be seen at them, are specified in the
Interface chapter.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level and its sign-off level
     - ``vrf_top``
   * - hardened partition and its sign-off level
     - ``vrf_partition``
   * - partition instances
     - ``u_partition0`` to ``u_partition3``, west to east
   * - spine logic, inside the top level
     - module ``vrf_spine``, instance ``u_spine``
   * - clocks (ports and SDC names)
     - ``clk`` (core, 1105.92 MHz), ``ring_clk`` (ring, 100 MHz,
       asynchronous to ``clk``)
   * - modes
     - ``func``, and ``shift`` (scan shift with both clocks at 100 MHz)
   * - stored patterns per partition
     - ``PATTERNS``, 256

Partition p holds elements ``32p`` to ``32p+31``. Partitions 0 and 3 are
the outer ones and partitions 1 and 2 sit against the spine.
``u_partition2`` and ``u_partition3`` are placed mirrored about the vertical
axis (MY), so every partition has an inner edge toward the spine and an
outer edge. The outer partitions reach the spine through feedthroughs in
their inner neighbours (the ``thru_`` ports).

The network and its split
-------------------------

The network has 13 stages of 64 two-input byte switches, with the dimension
order given in the Interface chapter, section Permute network. Every switch
setting drives 16 mux bits.

The stages are split 5 + 3 + 5. Stages 0 to 4 and 8 to 12 exchange
elements whose indices differ in bits 0 to 4, which never leaves a
partition. Each partition therefore holds 16 switches of each of these ten
stages: five outbound stages on the operand of read port A and five return
stages before the write. Stages 5 to 7 exchange across bits 5 and 6 and sit
in the spine.

The middle stages act only on the four elements ``j``, ``j+32``, ``j+64``
and ``j+96``. The spine is therefore 32 identical element slices
(``vrf_spine_slice``). Slice j takes byte j of every partition's
``fwd_data`` and is a four-input Benes network of six switches.

Each slice needs six settings, which cannot be divided among four
partitions with one pin map that the mirrored copies share. Slices are
therefore taken in 16 adjacent pairs. A pair has 12 middle switches, and
each partition supplies three of them on ``fwd_switch``, so the bus is 48
bits wide. The settings leave the partition at E4 together with the data
that they steer, and the spine stores no pattern.

Each partition stores a pattern row of 234 bits for every pattern index:
160 settings for its own outbound and return stages, its 48 middle
settings, and 26 parity bits. The bit map and the assignment of middle
switches to partitions are given in the Interface chapter, section Pattern
row. The pattern generator (``tools/benes_patterns.py``) computes the
settings of a permutation and splits them by that map.

Pipeline stations
-----------------

Edge E0 is the clock edge at which the issue register captures an
operation. The register stations are fixed, and all four partitions are
aligned at every edge.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
     - work in the cycle before
   * - E0
     - issue register
     - spine
     - decoder, outside the block
   * - E1
     - command register
     - partition
     - qualify the flags with valid, broadcast ``cmd_`` along the south
       strip
   * - E2
     - bank and pattern macro address and enable (sampled by the macros)
     - partition
     - command register drives the macro pins directly
   * - E3
     - operand capture A and B (``lane_opa``, ``lane_opb``), pattern
       register
     - partition
     - macro read, write-back bypass merge
   * - E4
     - forward register (``fwd_data``, ``fwd_switch``), parity flag and
       index, return settings stage 1
     - partition
     - outbound stages 0 to 4, parity check of the pattern register
   * - E5
     - spine input register (``spine_in_data``, ``spine_in_switch``),
       return settings stage 2
     - spine, partition
     - crossing from partition to spine, through the inner partition for
       the outer ones
   * - E6
     - spine output register, return settings stage 3
     - spine, partition
     - middle stages 5, 6 and 7
   * - E7
     - return register, lane result register, return settings stage 4
     - partition
     - crossing from spine to partition, lane result input
   * - E8
     - bank write in both copies, bypass write-data register
     - partition
     - return stages 8 to 12, write source select, byte mask

The pattern register at E3 already holds a later permute's row by E7, when
the return stages need their settings. Row bits 159:80 therefore travel in
their own return-settings pipeline of four 80-bit stages, loaded at E4 from
the pattern register and clocked at E5, E6 and E7 while the permute at that
stage is valid. The write data, byte mask, address and enable are registered
at E8 as they go to the macros, because the bypass must still present them
to a read at the same edge.

The budget has no spare cycle. No bus station is planned, and a station can
be added only where a cycle is removed elsewhere, with all four partitions
kept aligned and the change reviewed.

Latency derivation
~~~~~~~~~~~~~~~~~~

Two latency limits apply: at most 8 cycles from the issue register to the
bank write, and at most 2 cycles from a partition's forward register to a
spine input register. The testbenches show both on the final netlists, as
follows.

The top testbench sees only the top's ports. It samples the issue at E0 and
sees ``laneP_opa`` driven from E3, so the banks are read at E2. A read
issued 5 cycles after a permute returns the old value, and a read issued 6
cycles after returns the new one. That read takes place at its own E2,
which is the permute's E8, and sees the write through the bypass. The write
is therefore at E8, 8 cycles after issue. A crossing of 3 cycles with
combinational middle stages would give the same trace at the top's ports,
so the top testbench cannot show where the spine's registers sit.

The partition testbench drives ``vrf_partition`` at its own ports. It sees
``cmd_`` sampled at E1, ``fwd_data`` driven from E4, ``ret_data`` sampled
at E7 and the write at E8. At the top, ``cmd_`` comes straight from the
issue register through the valid qualification, so E1 at the partition is
exactly one cycle after E0 at the spine, and both testbenches count from the
same edge. The spine's share, from the partition's forward register at E4
to its return register at E7, is therefore exactly three cycles. It holds
the spine input register (E5) and the spine output register (E6), so each
crossing takes one cycle: forward register to spine input register, and
spine output register to return register. This is within the limit of two.
Even without the position of the spine's registers, three cycles with at
least one for each crossing leave no more than two for either.

.. list-table::
   :header-rows: 1

   * - edge
     - top testbench
     - partition testbench
   * - E0
     - ``issue_valid``, ``issue_op`` sampled
     - not visible
   * - E1
     - not visible
     - ``cmd_`` sampled
   * - E3
     - ``laneP_opa``, ``laneP_opb`` driven
     - ``lane_opa``, ``lane_opb`` driven
   * - E4
     - not visible
     - ``fwd_data``, ``fwd_switch`` driven
   * - E5, E6
     - not visible
     - not visible, fixed by E7 minus E4 = 3 cycles
   * - E7
     - ``laneP_result`` sampled
     - ``ret_data``, ``lane_result`` sampled
   * - E8
     - write seen by a read issued 6 cycles later, not 5
     - write seen by a read presented 6 cycles later, not 5

Register file and bypass
------------------------

Each partition holds its 256-bit slice of the 64 registers twice. Copy A
serves read port A and the permute source, and copy B serves read port B.
Each copy is four ``fakeregfile_64x64`` macros with the bit write mask used
per byte. Both copies take every write, at E8 of its own operation, so the
write port never conflicts.

The macro returns the old word when a word is read and written at the same
edge. The bypass register written at E8 holds the write data, byte mask,
address and enable, and the operand capture at E3 takes from it every
enabled byte whose read address (registered at E2) matches. The result is
the visibility given in the Interface chapter, section Register file. There
is no interlock.

Pattern staging, commit and the ring
------------------------------------

Every partition has a ring node (``vrf_ring_node``) on ``ring_clk`` and a
pattern store (``vrf_pattern_store``) on ``clk``. Ring bytes pass through a
spine input register, the nodes of partitions 0 to 3 and a spine output
register. A node collects a write-row frame addressed to it in
``row_buffer`` and ``row_index``, then hands the row to the clock side with
a four-phase level handshake:

1. The ring side raises ``row_request`` and holds ``row_buffer`` and
   ``row_index`` stable until the handshake is idle again.
2. The clock side sees the synchronized request, copies the row into
   ``staged_row`` and ``staged_index``, and sets ``staged`` and
   ``row_taken``.
3. The ring side sees ``row_taken`` synchronized and drops
   ``row_request``.
4. The clock side sees the drop and clears ``row_taken``. The ring side sees
   that and returns to idle.

A node is occupied while its handshake is not idle or its synchronized copy
of ``staged`` is set. A row that arrives while the node is occupied is
refused and sets the sticky overrun flag. A row that arrives while the ring
domain sees the core in reset is refused without the flag.

A commit in the command register at E1 writes the staged row at its index
into both pattern macros at E2 and clears ``staged``, in every partition
that holds a row. It does not write when ``cmd_flush`` is in the command
register at the same edge. Because the pattern store has one port, a
commit takes the E2 slot of the operation that carries it, and that
operation performs no permute.

Status reads are answered entirely in the ring domain from synchronized
copies (``staged``, the parity flag), so a status read never waits on the
row handshake.

A permute checks the parity of its pattern row at E3. The first error sets
``parity_flag`` and records the permute's pattern index in
``parity_index`` at E4, and both are held until cleared. A later error
changes neither. The ring side captures ``parity_index`` into
``parity_seen_index`` and sets ``parity_seen`` only after it has seen the
synchronized flag. The index has then been stable since before the flag
rose, so the capture cannot be torn, and a status read reports flag and
index from this one copy. A clear-status frame clears ``overrun``,
``parity_seen`` and ``parity_seen_index`` and raises ``parity_clear``. The
clock side clears ``parity_flag`` and ``parity_index`` while it sees
``parity_clear`` and returns it as ``parity_clear_ack``. The ring side drops
``parity_clear`` when the acknowledge arrives and starts a new request only
from an idle handshake. A clear-status frame that arrives while
``parity_clear`` is high is covered by the running request, and one that
arrives while the acknowledge is still high is held pending and raised when
the acknowledge drops. ``parity_seen`` stays at 0 until the acknowledge has
dropped and no clear is pending.

Each reset is synchronized once, in the spine. A ring reset seen by each
partition's own synchronizer could resolve one cycle apart in different
partitions, and a commit at that edge would then leave a pattern part old
and part new. The ring reset is therefore synchronized into ``clk`` once
and broadcast as ``cmd_flush`` with command timing, so every partition
discards its staged row and handshake at the same edge. The core reset is
synchronized into ``ring_clk`` once and sent to the nodes as
``ring_core_rst``.

Every crossing is listed below. The bound is the largest number of edges
of the receiving clock before the synchronized or registered copy changes.
Paths into ``clk`` are constrained to one ``clk`` period (904 ps) and paths
into ``ring_clk`` to one ``ring_clk`` period (10 ns), data path only, so a
held word has settled at least one cycle of the receiving clock before the
synchronized request or flag that qualifies it is used.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
     - bound
   * - ``rst_n``
     - port
     - ``clk``
     - two-flop synchronizer, registered as ``core_rst_q``
     - 4 ``clk`` cycles
   * - ``ring_rst_n``
     - port
     - ``ring_clk``
     - two-flop synchronizer, registered as ``ring_rst_q``
     - 4 ``ring_clk`` cycles
   * - ``ring_rst_q``
     - ``ring_clk``
     - ``clk``
     - two-flop synchronizer, registered as ``flush_q``, sent as
       ``cmd_flush``
     - 5 ``clk`` cycles to the command registers
   * - ``core_rst_q``
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer, registered as ``ring_core_rst_q``, sent as
       ``ring_core_rst``
     - 4 ``ring_clk`` cycles
   * - ``row_request``
     - ``ring_clk``
     - ``clk``
     - two-flop synchronizer
     - 3 ``clk`` cycles
   * - ``row_buffer``, ``row_index``
     - ``ring_clk``
     - ``clk``
     - data held stable, qualified by the synchronized ``row_request``
     - stable from the request until idle
   * - ``row_taken``
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer
     - 3 ``ring_clk`` cycles
   * - ``staged``
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer (status copy)
     - 3 ``ring_clk`` cycles
   * - ``parity_flag``
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer (status copy)
     - 3 ``ring_clk`` cycles
   * - ``parity_index``
     - ``clk``
     - ``ring_clk``
     - data held stable, qualified by the synchronized ``parity_flag``
     - stable from the flag until cleared
   * - ``parity_clear``
     - ``ring_clk``
     - ``clk``
     - two-flop synchronizer
     - 3 ``clk`` cycles
   * - ``parity_clear_ack``
     - ``clk``
     - ``ring_clk``
     - two-flop synchronizer
     - 3 ``ring_clk`` cycles

Resets
------

The reset rules, minimum lengths and first accepted transfers are given in
the Interface chapter, section Resets. No flip-flop has an asynchronous
reset, since no ASAP7 scan flip-flop has one. Control registers take the
synchronous reset, and datapath registers have none. In the spine,
``core_rst_q`` drives the partitions' ``rst``, ``ring_rst_q`` their
``ring_rst``, ``flush_q`` their ``cmd_flush`` and ``ring_core_rst_q`` their
``ring_core_rst``.

The core reset must last until the ring side has dropped any handshake
under way and the clock side has seen the drop. If it ends sooner, the
clock side can still see an old request after reset and stage a row that
the ring side has abandoned. The steps are in series:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` cycles
     - ``ring_clk`` cycles
   * - ``rst_n`` synchronized (2 to 3) and registered as ``core_rst_q``
       (1)
     - 4
     -
   * - ``core_rst_q`` synchronized (2 to 3) and registered as
       ``ring_core_rst`` (1)
     -
     - 4
   * - node drops the handshake under way
     -
     - 1
   * - drop of ``row_request`` seen by the clock side
     - 3
     -
   * - total
     - 7
     - 5

At 1105.92 MHz the total is 7 x 0.904 + 5 x 10 = 56.3 ns. The pipeline
clear needs 8 ``clk`` cycles of ``core_rst_q`` and runs in parallel with the
ring steps. The minimum length is rounded up to 64 ``clk`` cycles
(57.9 ns) and 5 ``ring_clk`` cycles, whichever is longer. This covers the
total for any ratio of the ``ring_clk`` period to the ``clk`` period up to
11.4, which includes ``func`` (11.06) and ``shift`` (1).

The ring reset must last until every node has dropped its frame and row
request, and until the flush has reached every partition and is still held
when the drop of the request reaches the clock side:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` cycles
     - ``ring_clk`` cycles
   * - ``ring_rst_n`` synchronized (2 to 3) and registered as
       ``ring_rst_q`` (1)
     -
     - 4
   * - nodes drop frames and row requests
     -
     - 1
   * - ``ring_rst_q`` synchronized (2 to 3), registered as ``flush_q`` (1)
       and sampled into the command registers (1)
     - 5
     -
   * - drop of ``row_request`` seen by the clock side
     - 3
     -
   * - total
     - 8
     - 5

At 1105.92 MHz the total is 8 x 0.904 + 5 x 10 = 57.2 ns, so the ring
reset takes the same rule of 5 ``ring_clk`` cycles and 64 ``clk`` cycles,
whichever is longer. It covers the total for a period ratio up to 11.2.

The first accepted issue at R0+3 follows from the same chain. The
synchronizer output rises after R0+1, ``core_rst_q`` falls at R0+2, and the
issue register qualifies ``issue_valid`` with ``core_rst_q``.

Scan and clock gating
---------------------

Scan is full. Every flip-flop is a scan flip-flop, and each chain holds
flip-flops of one clock only: two chains per partition and two in the spine,
numbered as in the Interface chapter, section Scan. Partition chains end on
the partition's south-edge pins and are exposed at the top. The flow swaps
flip-flops for scan flip-flops and stitches the chains with its own
OpenROAD scripts, because the stock scan replacement crashes on ASAP7.

Every register group with an enable is clocked through ``vrf_clock_gate``,
which wraps the kit's ``ICGx2_ASAP7_75t_R``. Its SE pin takes ``scan_en``,
so every gated clock runs during shift. In ``func`` mode ``scan_en`` is held
low, so no scan flip-flop samples its SI pin, and the scan inputs' setup is
not timed there; ``make scan-enable-proof`` shows on the final netlists
that ``scan_en`` reaches every SE pin and that each scan input reaches only
SI pins. A gated group that has a reset value
takes the synchronous reset into its gate enable, so the reset acts while
the group's own enable is low. Small control registers of a few bits use a
plain enable instead.

SRAMs and wrappers
------------------

.. list-table::
   :header-rows: 1

   * - macro
     - per partition
     - wrapper
     - contents
   * - ``fakeregfile_64x64`` (two-port, 1R1W)
     - 8
     - ``vrf_bank_ram``
     - bank copy A (4 macros) and copy B (4 macros), 64 words of 64 bits
   * - ``fakeram_256x128`` (single-port)
     - 2
     - ``vrf_pattern_ram``
     - pattern rows, bits 127:0 in one and bits 233:128 in the other

Both macros are read synchronously, with the address sampled at the edge.
The pattern macro holds its read data while it is not enabled. The kit's
simulation models do not have the macros' ports, so the project simulates
with its own behavioural models (``sim/fakeregfile_64x64.sv`` and
``sim/fakeram_256x128.sv``). Synchronizers are behind ``vrf_sync``.

The macros' Liberty views are characterized at the typical corner only.
Timing through them carries a 10% derate, and every figure that rests on
them is marked as an estimate.

Floorplan
---------

The figures below are the first estimate. The outline is fixed at RTL
freeze from the measured cell area at 46% partition utilization (cells,
taps and macros over the core). The first floorplan built from measured
area (run 01) has partitions of 112.632 x 129.984 um and a die of
524.640 x 145.920 um, with the same arrangement.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - position
   * - die
     - about 574 x 146
     -
   * - partition
     - about 125 x 130
     - one row from y about 10 to 140, x about 2, 132, 317 and 447
   * - channels between partitions 0 and 1, and 2 and 3
     - 5 wide
     - at most 10
   * - spine
     - about 50 wide, partition height
     - between partitions 1 and 2, with 5 um gaps
   * - south strip
     - 10 tall
     - clock trunk, commands, ring, resets, scan, port buffers
   * - north strip
     - 6 tall
     - lane port buffers
   * - sensor keep-out
     - 24 wide x 30 tall
     - centred on the die's vertical centre line, its centre 24 um north
       of the die centre

The keep-out takes no cells and no routing on M1 to M6. With the figures
above it spans about x 275 to 299 and y 82 to 112, inside the spine, and
leaves a column about 13 um wide on each side of it. On the frozen outline
(section RTL freeze) it spans x 252.288 to 276.288 and y 81.960 to
111.960.

The partition layout follows the data flow. The eight bank macros sit
toward the north edge, near the lane pins. The two pattern macros
(16.72 x 84 um each) cannot stack in a 130 um partition and have all pins
on one edge. They sit side by side near the outer edge and face each other
across a channel of about 10 um that holds the pattern register and the
parity check, so only the setting wires cross a macro. The network logic
runs from the banks toward the inner edge. The feedthrough band for the
outer neighbour's buses crosses the partition on M6 over the macros and on
M4 elsewhere, and the setting wires are counted in the same M6 track budget.

Pins follow these rules:

- North and south pins are on M5 only, since a mirrored copy can keep only
  one vertical layer on its tracks.
- Inner-edge bus pins are grouped by element slice, with the own and
  feedthrough bits of a slice side by side and the slices of a pair
  adjacent. They avoid the height of the keep-out, so each spine slice lies
  in one horizontal row and its crossing wires run straight.
- Each band north and south of the keep-out holds an even number of slices,
  and a slice keeps its stage 6 crossing on its own side of the keep-out.
- A ``thru_`` pin on the outer edge lies at the height of the matching
  own-bus pin on the inner edge (``thru_fwd_data_in[i]`` at
  ``fwd_data[i]``, ``thru_ret_data_out[i]`` at ``ret_data[i]``), so the hop
  from an outer to an inner partition is straight.

Mirroring keeps pin heights and reverses the order of the north-edge pins.
Partition origins lie on the track grid: y on multiples of 0.192 um (the M4
and M6 pitches) and x on the M5 pitch of 0.048 um. The partition is 24 nm
more than a multiple of 96 nm wide. Its centre line is then an M5 track, so
``clk`` sits exactly at the middle of the south edge, and a copy mirrored
about its own vertical axis keeps every north and south pin on the top's
M5 tracks. The floorplan check verifies that every pin of every placed copy
lies on a track of the top.

Clocking
--------

``clk`` enters at the south centre of the die. A top-level trunk in the
south strip feeds the spine's tree and the ``clk`` pin at the middle of each
partition's south edge. The trunk is balanced so that spine registers and
partition registers see the same arrival, taking each partition's pin
latency plus its own insertion delay. This is checked in flat timing.

The spine's side columns, which hold the spine input and output registers,
are clocked from the trunk branch that serves the neighbouring partition.
Common clock path pessimism removal then cancels most of the OCV on the
5 um hop between an inner partition and the spine. The side registers are
the spine registers whose data input comes from an inner partition, or whose
output goes to one, through buffers only; the outer partitions' buses count
with the inner partition that they cross. They sit behind the spine's input
and output clock gates, so each side gets its own copy of both gates, with
the same enable and scan enable, on a net driven by one buffer on the inner
partition's branch. Delay buffers ahead of each side tree bring its
registers to the arrival of that partition's registers.

``ring_clk`` has its own small tree and is asynchronous to ``clk``.

Ring clock balance across levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level is signed off against port budgets that are referred to the mean
clock arrival of its own registers. On a path from one level to the other,
a difference between the two levels' mean arrivals moves that reference,
and the timing of the paths that cross sets how large the difference may
be. For ``ring_clk`` these paths are the ring links, each from one ring
register to the next with no logic between:

.. list-table::
   :header-rows: 1

   * - link
     - launch
     - capture
   * - ring entry
     - the spine's ring input register
     - node of ``u_partition0``
   * - node to node
     - node of partition p
     - node of partition p+1, for p = 0 to 2
   * - ring exit
     - node of ``u_partition3``
     - the spine's ring output register
   * - ring resets
     - ``ring_rst_q`` and ``ring_core_rst_q`` in the spine
     - every partition's node

A link has one ``ring_clk`` cycle of 10,000 ps less 30 ps of setup
uncertainty. The bus plan gives the outside of every partition ring port at
most 2000 ps (Bus plan, section Setup budgets), so a link takes at most
4000 ps from its launch clock pin, setup time included. For setup the
capture registers may therefore clock up to 10,000 - 30 - 4000 = 5970 ps
before the launch registers.

For hold, a ring link runs from one ring register straight into the next,
with only the two partitions' port buffers and the strip between them. A
partition therefore holds its ``ring_tx`` outputs at least 60 ps past its
own mean ``ring_clk`` arrival, while its ``ring_rx`` inputs, like every
other input, assume a minimum delay of 0 ps from its own mean (Bus plan,
section Hold budgets). The launching level's sign-off holds the data until
its mean arrival plus 60 ps and the 10 ps hold uncertainty, and the
capturing level's sign-off is valid for data that changes no earlier than
its own mean arrival. The capture registers may therefore clock at most
60 + 10 = 70 ps after the launch registers on a ring data link. The ring
resets leave the spine with no such hold budget, so there the capture
registers may clock at most 10 ps after the launch registers. At the ring's
entry and exit the spine's side is timed at the top against the
partition's timing view.

The rule is that on every link the capturing registers' ``ring_clk``
arrival, less the launching registers', lies between -5970 ps and +70 ps at
the slow corner (+10 ps on the ring resets). A partition's registers are
taken at its ``ring_clk`` pin arrival plus its own insertion delay, and the
spine's at the mean of its ``ring_clk`` registers. The ring's setup budget
is not affected by the hold budgets, since the link's 4000 ps already
covers the partitions' ports.

Power
-----

Each partition ends its grid on M6, with power pins there. The top's M7
straps land on those pins, and M8 and M9 carry power only. The top routes
signals up to M7, which is usable over the partitions and over the keep-out.

The top's grid has M7 straps 0.544 um wide at a 10.8 um pitch, M8 straps
1.6 um wide at a 5.4 um pitch, each VDD and VSS pair astride a pair of the
partitions' M6 pins, and M9 straps 1.6 um wide at a 10.8 um pitch, one of
each net 2.7 um either side of every bump column. Over a partition the M7
straps are placed from the centre line of its M6 pins: a VSS and VDD pair
stands astride that line and a VDD and VSS pair just outside it. The IR
analysis draws a hardened block's whole current at the centres of its pin
shapes, which for a partition lie on that line, so the figure at the top
rests on that model. The supply straps take 13.8% of the M7 tracks over the
partitions and 13.6% over the die.

The limit of 3% static IR drop per rail is split as 1.0% in a partition
and 2.0% at the top, since the drops of the two levels add. The drop is
computed with a stated draw of 1.2 mW per ``fakeregfile_64x64`` and 2.0 mW
per ``fakeram_256x128``, to which the sign-off tool adds the power of the
kit's placeholder macro Liberty (about 6.1 and 3.2 mW at this clock). A partition's drop is computed with its supply fed
only where the top's M7 straps land on its M6 pins, so the drop along M6
between straps is counted. The M7 power pitch over the partitions is set
from that budget and leaves M7 tracks for top signals.

The top's IR run loads each partition with its measured power, macros
included. The stated macro draw is 8 x 1.2 + 2 x 2.0 = 13.6 mW per
partition, and the placeholder Liberty adds about 55 mW.
The sign-off tool takes a hardened block's power from the block's own
sign-off run unless a figure is given, so each partition instance draws the
power of the partition's workload. The own target check fails the top when
a partition instance draws less than half of its own run's power in the
top's power run, and was seen to fail on a power table with one partition
at 0 mW.

The top is fed from supply bumps on M9. Each column of the bump array holds
a VDD and a VSS bump in five rows, at y = 14.592, 43.776, 72.96, 102.144
and 131.328 um, with VDD columns at (n + 0.5) x 21.6 um and VSS columns
half a pitch east. A first array with columns at 43.2 um and three rows
left 4.4% of drop on VDD and 7.3% on VSS at the top (run 09). Each
bump is fed on the nearest M9 strap of its net at three points 6 um apart
under its pad. ``flow/power_sources.tcl`` writes these points, and the
partition's feed points where the top's M7 straps land on its M6 pins, into
``signoff/vrf_top.power.toml`` and ``signoff/vrf_partition.power.toml``
from the top's power grid (``make power-sources``).

Power workload
--------------

Power and static IR drop are signed off on the block's sustained permute
rate. The power workload is one operation on every core cycle with ``read``
and ``permute`` set, each with a new pattern index and a new ``ra`` chosen
at random, random ``rb`` and ``rd``, and random register contents, while the
lane clusters drive new random ``laneP_result`` and ``laneP_byte_en`` on
every cycle and the register ring carries a byte on every ``ring_clk``
cycle. At the top the ring loads one pattern row into each partition's
staging register and then carries status reads. The partition's testbench
sends one row to its own node and then rows for the other partitions and
status reads. No commit is issued inside the window, and the staged rows
are committed and checked after it.

No legal sustained mix draws more, for the following reasons.

* An operation with ``read`` and ``permute`` uses every clocked resource of
  the core pipeline on every cycle: both bank copies are read, the pattern
  store is read, all 13 network stages switch, the forward, spine and return
  registers load, both operand ports change, and a 1024-bit result is
  written with its bypass register at E8.
* ``write`` adds nothing to a permute, because the permute's result is
  written and the lane result is ignored. The lane result registers are
  clocked only for a write without ``permute``, which costs the cycle's
  permute and drives no network stage.
* ``commit`` with ``permute`` cancels the permute. A commit without it
  writes one staged row in place of a pattern read and leaves the network
  idle. Each partition stages at most one row between commits, so commits
  are rare in any sustained mix.
* The ring cannot carry more than one byte per ``ring_clk`` cycle, and a
  partition collects at most one row between commits.

Register contents and patterns are random, so a data bit toggles on half
of the cycles, as it does for sampled signal data. A data pattern that
inverts every bit on every cycle would draw more in the datapath, and the
workload does not cover it.

The window starts at the clock edge at which the first permute of the
steady run writes back, so that every stage of the pipeline is busy, and
ends one cycle after the issue of its last permute. It holds 2,040 of the
run's 2,048 permute cycles, and the testbenches fail a window of fewer than
2,000. Both testbenches print its first and last edge in ns as the figures
``power_from_ns`` and ``power_to_ns``, and check that every cycle inside it
issues a read with a permute and that the ring strobe never drops. The top
takes the window from its run ``workload`` and the partition from its run
``permute``. Power and IR at both levels are taken over this window.

Sizing
------

``PATTERNS`` is 256, the depth of ``fakeram_256x128``. A smaller store
would leave the same macros partly empty, with no saving in area and no
change in throughput.

The first estimate is 22,000 cells per partition and 14,000 in the spine,
about 102,000 placed cells in all, with 40 SRAM macros. At 46% utilization
the first outline leaves about 2,790 um2 per partition for cells after the
macros, against about 2,450 um2 estimated.

The first synthesis (run 01) gave 13,669 cells in the partition, its 10
macros and 2,870 flip-flops included, and 13,425 cells in the top's own
logic, its four partition instances included. Both are below the estimate,
because the network is mostly two-input multiplexers and the registers are
what the station table needs and no more. The counts are reported as
measured.

RTL freeze
----------

The RTL is frozen at commit ``ba30ec0`` (Partition, spine and top RTL). No
RTL file has changed since, and the runs from run 01 on implement it. The
outline is derived from that RTL's synthesized netlist and is frozen with
it.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - partition cell area, every flip-flop as its scan twin
     - 1,951.5 um2
     - floorplan stage, run 08
   * - partition macro area, 8 x 8.36 x 28 + 2 x 16.72 x 84 um
     - 4,681.6 um2
     - macro LEFs
   * - tap and end cells
     - 404 taps and 2,258 end cells
     - floorplan stage, run 08
   * - partition height, 130 um on the 0.192 um track grid
     - 129.984 um
     - floorplan settings
   * - partition width at 46% of the core
     - 112.632 um
     - (cells + macros + taps) / 0.46 / height, on the M5 track grid
   * - starting utilization
     - 46.32%
     - floorplan check, run 08
   * - die width
     - 528.576 um
     - margins of 3.984 and 4.008 um, four partitions, two 5.016 um
       channels, spine gaps of 5.016 and 4.992 um and the 50.016 um spine,
       every edge on the 0.048 um grid
   * - die height
     - 145.920 um
     - 9.984 um south strip, the partition and the north strip

The die is about 3.6 times as wide as it is tall, because the spine keeps
its 50 um minimum width while the partitions came out smaller than the
first estimate.
