Interface
=========

Egilsay-VRF holds 64 vectors of 1024 bits (128 byte elements) and permutes
one of them every cycle through a 128-input Benes network, using one of 256
switch patterns stored in the block. This chapter gives everything that can
be seen at the ports of ``vrf_top`` and of the hardened partition
``vrf_partition``, with the cycle at which it is seen. It is the reference
from which the testbenches and the reference model are written.

Conventions
-----------

Cycle numbers count rising edges of ``clk``. Edge E0 is the edge at which the
issue register captures an operation. Edge Ek is the k-th edge after E0. A
value "sampled at Ek" must be stable at the port before edge Ek. A value
"driven from Ek" changes just after edge Ek and holds until the next edge
that updates it.

Element e of a vector is byte e, bits ``8e+7:8e``. Partition p holds
elements ``32p`` to ``32p+31``, so on its own ports element ``32p+i`` is byte
i. Lane cluster p is the one above partition p.

The functional rules hold with ``clk`` at 1105.92 MHz and ``ring_clk`` at
100 MHz. Functional use at other clock rates is not specified.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1105.92 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``issue_valid``
     - in
     - 1
     - ``clk``
     - an operation is offered in this cycle
   * - ``issue_op``
     - in
     - 48
     - ``clk``
     - decoded operation
   * - ``laneP_opa``, ``laneP_opb``
     - out
     - 256 each
     - ``clk``
     - operands A and B for lane cluster P (P = 0 to 3)
   * - ``laneP_result``
     - in
     - 256
     - ``clk``
     - result or load data from lane cluster P
   * - ``laneP_byte_en``
     - in
     - 32
     - ``clk``
     - byte enables for ``laneP_result``
   * - ``ring_rx_data``, ``ring_rx_strobe``
     - in
     - 8, 1
     - ``ring_clk``
     - ring bytes into the block
   * - ``ring_tx_data``, ``ring_tx_strobe``
     - out
     - 8, 1
     - ``ring_clk``
     - ring bytes out of the block
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     -
     - scan chains (see Scan)

There is no back-pressure anywhere. The decoder schedules all hazards.

Operation format
----------------

An operation is accepted at edge E0 when ``issue_valid`` is 1 and the core is
out of reset. With ``issue_valid`` at 0, ``issue_op`` is ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``read``
     - read ``ra`` and ``rb`` to the lane operand ports
   * - 1
     - ``permute``
     - read ``ra``, permute it with pattern ``pattern``, write the result to ``rd``
   * - 2
     - ``write``
     - write the lane result to ``rd``, masked by the byte enables
   * - 3
     - ``commit``
     - write every staged pattern row into the pattern store
   * - 9:4
     - ``ra``
     - register for read port A and for the permute source
   * - 15:10
     - ``rb``
     - register for read port B
   * - 21:16
     - ``rd``
     - destination register
   * - 29:22
     - ``pattern``
     - stored pattern index, 0 to 255
   * - 47:30
     - reserved
     - ignored; the decoder drives 0

Any combination of the four flags is legal. Where two of them meet on one
resource the outcome is:

.. list-table::
   :header-rows: 1

   * - flags
     - outcome
   * - ``commit`` with ``permute``
     - The commit is performed and the permute is not: no pattern read and no
       write of ``rd`` from the network. The pattern store has one port, and
       the commit owns it at E2. ``laneP_opa`` keeps its value unless
       ``read`` is set.
   * - ``commit`` with ``permute`` and ``write``
     - The commit and the lane write, with its byte enables, take place. The
       permute does not.
   * - ``permute`` with ``write``
     - The permute result is written to ``rd`` (all 128 bytes). The lane
       result is ignored.
   * - ``read`` with ``permute``
     - Both take place. Read port A serves both, so ``laneP_opa`` shows
       register ``ra``.
   * - ``commit`` with ``read`` or ``write``
     - Both take place.
   * - none set
     - No operation. It changes nothing.

Timing of an operation
----------------------

.. list-table::
   :header-rows: 1

   * - edge
     - what is seen at the ports
   * - E0
     - ``issue_valid`` and ``issue_op`` sampled
   * - E2
     - banks read at ``ra`` and ``rb``; pattern store read at ``pattern``, or
       written by a commit
   * - E3
     - ``laneP_opa`` and ``laneP_opb`` driven with registers ``ra`` and ``rb``
       (``read``), or ``laneP_opa`` with ``ra`` (``permute``)
   * - E7
     - ``laneP_result`` and ``laneP_byte_en`` sampled (``write`` without
       ``permute``)
   * - E8
     - ``rd`` written

The operand ports hold their value until the next operation with ``read``
(port B) or with ``read`` or ``permute`` (port A) drives them. They are
registered outputs and must be sampled by the lane cluster with 360 ps of
output delay. ``laneP_result`` and ``laneP_byte_en`` are sampled only at E7
of an operation that writes from the lane, with 320 ps of input delay.
Byte i of ``laneP_result`` is written to element ``32P+i`` of ``rd`` where
``laneP_byte_en[i]`` is 1.

The issue-to-write latency is exactly 8 cycles. The latencies inside the
block are fixed as follows and are not visible at the top's ports except
through the sum.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - E0
     - issue register
     - spine
   * - E1
     - command register
     - partition
   * - E2
     - bank and pattern store address (macro input)
     - partition
   * - E3
     - operand capture A and B, pattern register
     - partition
   * - E4
     - forward register (``fwd_data``, ``fwd_switch``)
     - partition
   * - E5
     - spine input register
     - spine
   * - E6
     - spine output register (``ret_data``)
     - spine
   * - E7
     - return register, lane result register
     - partition
   * - E8
     - bank write, bypass write-data register
     - partition

Register file
-------------

There are 64 registers of 1024 bits. Each partition holds two copies of its
256-bit slice, one for each read port, and writes both. Exactly one write can
take place per cycle, at E8 of its own operation, so the write port never
conflicts.

A read takes place at E2. It returns every write that took place at E2 or
before, including a write at the same edge (forwarded by the bypass and
merged per byte). For an operation X that writes ``rd`` and a later operation
Y that reads it, issued k cycles after X:

.. list-table::
   :header-rows: 1

   * - k
     - Y reads
   * - 1 to 5
     - the value before X's write
   * - 6
     - X's value, through the bypass
   * - 7 or more
     - X's value, from the banks

A byte that X did not enable keeps its old value in every case. Register
contents are not cleared by any reset and are unknown after power-up.

Permute network
---------------

The network has 13 stages of 64 switches. Stage s exchanges elements whose
indices differ only in bit ``d(s)``, with

.. list-table::
   :header-rows: 1

   * - stage s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - dimension d(s)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0

Switch w (0 to 63) of a stage of dimension d joins element ``lo``, formed
by inserting a 0 at bit d of w, and element ``hi = lo + 2^d``. A setting of
0 passes both straight on. A setting of 1 exchanges them: the stage's output
at ``lo`` is its input at ``hi`` and the reverse. Stage 0 takes register
``ra``, and stage 12 gives the result written to ``rd``.

Stages 0 to 4 and 8 to 12 stay inside a partition: partition p owns
switches ``16p`` to ``16p+15`` of each. Stages 5 to 7 cross partitions and
sit in the spine. They act on the four elements ``j``, ``j+32``, ``j+64`` and
``j+96`` of slice j (0 to 31), which uses switches j and ``32+j`` of each of
the three stages.

Pattern row
-----------

Each partition stores, for every pattern index, a row of 234 bits: 208
switch settings and 26 parity bits.

.. list-table::
   :header-rows: 1

   * - row bits
     - contents
   * - ``16k+t``, k = 0 to 4
     - stage k, partition switch t (global switch ``16p+t``)
   * - ``80+16k+t``, k = 0 to 4
     - stage ``8+k``, partition switch t (global switch ``16p+t``)
   * - ``160+3q+m``, q = 0 to 15, m = 0 to 2
     - middle switch ``n = 3p+m`` of slice pair q (below)
   * - ``208+b``, b = 0 to 25
     - parity of row bits ``8b`` to ``8b+7``

The 192 middle switches are grouped in 16 slice pairs. Pair q holds slices
``2q`` and ``2q+1`` and has 12 switches, numbered n = 0 to 11. Switch n
belongs to slice ``j = 2q + n div 6``; its position ``c = n mod 6`` names the
stage and the switch:

.. list-table::
   :header-rows: 1

   * - c
     - stage
     - global switch
     - elements joined
   * - 0
     - 5
     - j
     - j, j+32
   * - 1
     - 5
     - 32+j
     - j+64, j+96
   * - 2
     - 6
     - j
     - j, j+64
   * - 3
     - 6
     - 32+j
     - j+32, j+96
   * - 4
     - 7
     - j
     - j, j+32
   * - 5
     - 7
     - 32+j
     - j+64, j+96

So partition 0 stores positions 0 to 2 of slice ``2q``, partition 1 positions
3 to 5 of slice ``2q``, partition 2 positions 0 to 2 of slice ``2q+1`` and
partition 3 positions 3 to 5 of slice ``2q+1``. A pattern generator must
split the 192 middle settings by this map.

Parity is even: the XOR of row bits ``8b`` to ``8b+7`` and ``208+b`` is 0
for a good row. Every permute checks the parity of the row that it reads in
every partition. A bad row sets the parity error flag (see Status) and the
permute goes ahead with the row as read.

Pattern loading and commit
--------------------------

Patterns are computed by software and loaded over the ring one partition row
at a time. A row first goes to its partition's staging register. Each
partition stages at most one row.

An operation with ``commit`` set writes, at its E2, the staged row of every
partition that holds one into that partition's pattern store at the row's
index, and empties the staging registers. All partitions write at the same
edge. A permute whose E2 is after that edge (issued one cycle or more after
the commit) uses the new rows in every partition, and a permute issued
before the commit uses the old ones. A commit with no staged row anywhere
changes nothing.

A row that arrives while its partition already holds a staged row, or is
still handing one over, is refused. The staged row is kept and the overrun
flag is set. A row is judged when its header reaches the partition's node.
The node learns that a commit has emptied its staging register through a
synchronizer, at most 3 ``ring_clk`` cycles after the commit's E2, so a
header that arrives before then is refused too. A handover ends at most 8
``ring_clk`` cycles after the row's last byte reaches the node. Software
sends the next row to a partition after a status read of that partition
shows ``staged`` at 0.

A row is staged in the core at most 8 ``ring_clk`` cycles after the last
byte of its frame is sampled on ``ring_rx``, so a commit issued after that
finds it. A status read shows the staged bit.

Register ring
-------------

The ring carries bytes on ``ring_clk``. A byte is transferred in each cycle
in which the strobe is 1, and the strobe may be 0 between the bytes of a
frame. Bytes pass through a spine input register, the nodes of partitions 0,
1, 2 and 3 in turn (one register each), and a spine output register. A byte
sampled on ``ring_rx`` at ``ring_clk`` edge m is driven on ``ring_tx`` from
edge m+5, changed only where a status read answers in it.

Every frame starts with a header byte:

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 7:6
     - command: 0 write row, 1 read status, 2 clear status, 3 no operation
   * - 5:4
     - node: the partition addressed
   * - 3:0
     - ignored

.. list-table::
   :header-rows: 1

   * - command
     - frame length
     - bytes after the header
   * - write row
     - 32
     - pattern index, then row bytes 0 to 29 (byte b is row bits
       ``8b+7:8b``; bits 7:2 of byte 29 are ignored)
   * - read status
     - 3
     - status byte slot, index byte slot (sent as any value)
   * - clear status
     - 1
     -
   * - no operation
     - 1
     -

Every node counts every frame. The node field counts hops: each node passes
the header on with the field decreased by 1 (modulo 4) and acts on the frame
when the field that it receives is 0. A header therefore leaves ``ring_tx``
as it entered.

The addressed node answers a status read by replacing the two slot bytes as
they pass. Status byte:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``staged``
     - a row is staged or being handed over
   * - 1
     - ``overrun``
     - a row was refused because one was staged (sticky)
   * - 2
     - ``parity``
     - a permute read a row with bad parity (sticky)
   * - 3
     - ``core_reset``
     - the core is in reset; bits 0 to 2 and the index byte then read 0
   * - 6:4
     - 0
     -
   * - 7
     - ``answered``
     - 1, so that an unanswered slot can be told apart

The index byte gives the pattern index of the first permute that found bad
parity since the flag was last cleared, and 0 while ``parity`` is 0. Later
errors do not change it. The flag and the index are read together from one
ring-domain copy, so a status read never shows a flag with an index that
belongs to no error.

Clear status sets ``overrun`` and ``parity`` to 0 in the addressed node. A
parity error that happens within 12 ``ring_clk`` cycles after the clear
frame's header is sampled on ``ring_rx`` may be dropped. A parity error that
is kept is shown by every status read whose status slot reaches the node 5
or more ``ring_clk`` edges after the later of its E4 and the end of the drop
window or ring reset that it fell in. Once a status read has shown
``parity``, it stays set until a later clear or reset.

Write row is refused while the core is in reset, without setting
``overrun``.

Resets
------

Both resets are asynchronous active-low inputs, synchronized inside the
block. No flip-flop has an asynchronous reset. Each reset must be held low
for its minimum length, while both clocks run.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 64 ``clk`` cycles and 5 ``ring_clk`` cycles, whichever is longer
     - the ring domain must see the core reset through a synchronizer, drop
       a handshake under way, and let the core side see the drop
   * - ``ring_rst_n``
     - 5 ``ring_clk`` cycles and 64 ``clk`` cycles, whichever is longer
     - the core side must see the ring reset and discard staged rows and
       handshakes in every partition

Core reset (``rst_n``) alone:

- cancels every operation in flight. The reset is seen at edge S, the 3rd
  or 4th ``clk`` edge after ``rst_n`` falls. Bank writes at E8 and pattern
  writes at a commit's E2 take place up to S and not after, and operand
  captures at E3 up to S+1;
- empties every staging register, drops every row handshake and a row frame
  that a node is collecting, and clears the parity flag and index;
- keeps ``overrun``, and leaves register and pattern store contents and the
  operand ports' last values as they were;
- while held, the ring nodes refuse rows and answer status reads with
  ``core_reset`` set. Ring traffic continues to pass.

Ring reset (``ring_rst_n``) alone:

- ignores ring strobes, drives ``ring_tx_strobe`` to 0, and drops any frame
  under way in every node;
- clears ``overrun`` and ``parity`` and the parity index. A parity error
  whose E4 falls between the fall of ``ring_rst_n`` and 5 ``clk`` cycles
  after ``ring_clk`` edge R0+2 (R0 as below) may be dropped;
- discards the staged rows and the row handshakes of all four partitions at
  one ``clk`` edge. The ring reset is synchronized into the core once, in the
  spine, and distributed with command timing, so no partition can keep a row
  that another has discarded. If the discard and a commit reach E2 at the
  same edge, the discard wins and no partition writes;
- leaves permutes, reads and writes running.

First transfer after a reset, where R0 is the first edge of the reset's own
clock at which the released reset is sampled high:

.. list-table::
   :header-rows: 1

   * - reset
     - first transfer accepted
   * - ``rst_n``
     - ``issue_valid`` at ``clk`` edge R0+3; earlier edges ignore it. A
       write row frame whose header is sampled on ``ring_rx`` 8 or more
       ``ring_clk`` cycles after R0. Status reads show ``core_reset`` until
       the nodes take rows again, at the latest then.
   * - ``ring_rst_n``
     - ``ring_rx_strobe`` at ``ring_clk`` edge R0+3; earlier edges ignore it.

Both resets together act as each alone. The core reset's effect on the ring
nodes and the ring reset's effect on the staging registers overlap without
conflict.

Scan
----

Scan is full. In shift mode (``scan_en`` at 1) both clocks run at 100 MHz
and chain k shifts from ``scan_in[k]`` to ``scan_out[k]``. Each chain holds
registers of one clock only.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
   * - 2p
     - partition p, ``clk``
   * - 2p+1
     - partition p, ``ring_clk``
   * - 8
     - spine, ``clk``
   * - 9
     - spine, ``ring_clk``

The chains are inserted by the implementation flow. The RTL declares the
ports and drives ``scan_out`` to 0.

Partition ports
---------------

``vrf_partition`` is hardened once and placed four times. Its ports are
driven by the spine or by a neighbour, never by the outside directly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - south
     - clocks
   * - ``rst``
     - in
     - 1
     - south
     - core reset, synchronous, active high
   * - ``ring_rst``
     - in
     - 1
     - south
     - ring reset on ``ring_clk``, synchronous, active high
   * - ``ring_core_rst``
     - in
     - 1
     - south
     - core reset as seen in the ring domain, on ``ring_clk``
   * - ``cmd_read``, ``cmd_permute``, ``cmd_write``, ``cmd_commit``
     - in
     - 1 each
     - south
     - operation flags, already qualified by ``issue_valid``
   * - ``cmd_flush``
     - in
     - 1
     - south
     - ring reset as seen in the core: discard staged rows
   * - ``cmd_ra``, ``cmd_rb``, ``cmd_rd``
     - in
     - 6 each
     - south
     - register numbers
   * - ``cmd_pattern``
     - in
     - 8
     - south
     - pattern index
   * - ``ring_rx_data``, ``ring_rx_strobe``
     - in
     - 8, 1
     - south
     - ring bytes from the previous node
   * - ``ring_tx_data``, ``ring_tx_strobe``
     - out
     - 8, 1
     - south
     - ring bytes to the next node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - south
     - chain 0 ``clk``, chain 1 ``ring_clk``
   * - ``lane_opa``, ``lane_opb``
     - out
     - 256 each
     - north
     - operands
   * - ``lane_result``, ``lane_byte_en``
     - in
     - 256, 32
     - north
     - lane result and byte enables
   * - ``fwd_data``
     - out
     - 256
     - inner
     - stage 4 output, element ``32p+i`` at byte i
   * - ``fwd_switch``
     - out
     - 48
     - inner
     - pattern row bits 207:160, bit ``3q+m`` for slice pair q
   * - ``ret_data``
     - in
     - 256
     - inner
     - stage 7 output for this partition's elements
   * - ``thru_fwd_data_in``, ``thru_fwd_switch_in``
     - in
     - 256, 48
     - outer
     - outer neighbour's ``fwd_data`` and ``fwd_switch``
   * - ``thru_ret_data_out``
     - out
     - 256
     - outer
     - outer neighbour's ``ret_data``
   * - ``thru_fwd_data_out``, ``thru_fwd_switch_out``
     - out
     - 256, 48
     - inner
     - equal to the matching ``_in`` port, buffered, no register
   * - ``thru_ret_data_in``
     - in
     - 256
     - inner
     - equal to ``thru_ret_data_out``, buffered, no register

The ``cmd_`` ports and ``cmd_flush`` are sampled into the command register at
E1. ``fwd_data`` and ``fwd_switch`` are driven from E4. ``ret_data`` is
sampled at E7. ``lane_opa`` and ``lane_opb`` are driven from E3 and
``lane_result`` and ``lane_byte_en`` sampled at E7, as at the top. The
partition therefore holds stations E1 to E4 and E7 to E8, and the spine
holds E0, E5 and E6.

At the top, ``laneP_`` ports connect to partition P's ``lane_`` ports.
Partitions 1 and 2 connect to the spine directly. Partitions 0 and 3 reach
it through the ``thru_`` ports of partitions 1 and 2, whose ``thru_..._out``
on the inner edge drives the spine and whose ``thru_ret_data_out`` on the
outer edge drives the outer partition's ``ret_data``. The ``thru_`` inputs of
partitions 0 and 3 are tied to 0 and their ``thru_`` outputs are unused.
