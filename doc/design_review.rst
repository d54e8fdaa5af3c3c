Design review
=============

Each fault shown by working concrete cases through the plan, before design
work and later, is listed below with its fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covering test or run
   * - O1
     - high
     - The top testbench sees only ports. A netlist whose crossing from
       partition to spine takes 3 cycles, with combinational middle
       stages, gives the same port trace and breaks the 2-cycle limit. The
       8-cycle latency is seen only as a write-to-read distance of 6.
     - A partition testbench on the partition netlist shows the stations at
       the partition's ports. With the top testbench this fixes the spine's
       share at 3 cycles from E4 to E7 (Egilsay-VRF specification, section
       Latency derivation).
     - partition bench ``stations`` and top bench ``+test=workload``, both
       on the final netlists (gatesim)
   * - O2, L3
     - medium
     - A pattern reloaded over the ring lands partition by partition, up to
       about 1,100 cycles apart. A permute in between uses old settings in
       some partitions and new ones in others. With identity replaced by
       bit reversal, 33 of 128 output bytes match neither pattern.
     - Rows are staged per partition and written together at E2 of an
       operation with ``commit`` set, which performs no permute.
     - top bench ``+test=ring``: a pattern in use is reloaded during
       permutes and committed, and every result is wholly old or wholly
       new
   * - O3
     - low
     - The six middle settings of a slice cannot be split over four
       partitions with one pin map for the mirrored copies (4 x n = 6 has
       no integer solution).
     - Slices are taken in adjacent pairs, with three ``fwd_switch`` pins
       per partition per pair, and an even number of slices in each band
       around the keep-out.
     - top bench ``+test=named`` (generator patterns split by the pin map),
       floorplan check in CI (side pins clear of the keep-out band, outer
       feedthrough pins at the height of the matching own pin)
   * - O4
     - low
     - The E3 pattern register holds a later permute's row by E7, so the
       return stages would use another pattern's settings. The bypass also
       needs the E8 write data held.
     - Return-settings pipeline from E4 to E7 and a write-data register at
       E8.
     - top bench ``+test=workload``, with a different pattern on every
       consecutive permute
   * - L1
     - high
     - At one permute per cycle a pattern write never finds a free edge.
       Status reads share the blocked handshake, so the pending bit cannot
       be read while set, and a second row overwrites the first in the one
       holding register with its own valid parity.
     - Status is kept in the ring domain from synchronized copies. A row
       that arrives while one is staged is refused and sets a sticky
       overrun flag. The commit operation provides the write slot.
     - top bench ``+test=ring``: two rows to one partition without a
       commit, overrun set, first row intact after the commit, status read
       while a row is staged
   * - L2
     - high
     - With the core alone in reset, a ring node accepts a row and raises
       its request, and after the reset the write completes instead of
       being dropped. A core reset of a few core cycles can also be missed
       by the 100 MHz side.
     - The ring nodes receive the core reset as seen in the ring domain,
       refuse rows and answer in-reset while it is held, and drop a
       handshake under way. The core reset's minimum length covers the
       ring side and the handshake drop.
     - top bench ``+test=resets``: core reset alone in each cycle of a row
       transfer, both resets at minimum length, a transfer in the first
       accepted cycle
   * - L4
     - medium
     - A ring byte counter behind a clock gate enabled by the strobe gets
       no edge during a ring reset. It keeps a count from part way through
       a frame, and the next row lands shifted under the wrong index.
     - Every gated register group with a reset value takes the reset into
       its gate enable.
     - top bench ``+test=resets``: ring reset in mid-row, then a full row
       that must land intact
   * - B1
     - medium
     - Two 16.72 x 84 um pattern macros placed side by side and facing the
       outer edge leave the outer one's 267 pins facing the inner one's
       blocked back. That adds about 243 escapes to the M6 feedthrough
       band, 67% of its free tracks.
     - The macros face each other across a channel of about 10 um that
       holds the pattern register and parity check. The setting wires are
       counted in the M6 track budget.
     - partition global route with 0 overflow since run 10, after the
       feedthroughs' M6 reserve was set from this budget (runs 10, 17 and
       20, runs table)
   * - B2
     - medium
     - The partition's IR run feeds whole M6 pins and the top sees the
       partition as a sink at those pins, so the drop along M6 between M7
       vias counts in neither. At a 40 um M7 pitch the bank row alone drops
       0.8 to 1.5%.
     - The partition's drop is computed with sources only where the top's
       M7 straps land, and the M7 power pitch is set from that budget.
     - ``signoff`` ir of ``vrf_partition`` with those sources and of
       ``vrf_top``, and the target checks' sum of both against 3% (runs 17,
       19 and 20)
   * - B3
     - medium
     - On the 5 um hop from an inner partition to the spine, hold slack at
       FF is about 13 ps with zero skew. A 20 ps latency error between the
       partition abstract and the routed block makes it negative on about
       600 endpoints.
     - Every bus segment has a minimum-delay budget, room for hold buffers
       is reserved in the spine's side columns, and the side columns are
       clocked from the neighbouring partition's trunk branch.
     - flat extracted timing, hold at FF, in all four contexts, with the
       hold segments of the bus plan (``make flat-timing``, runs 19 and 20)
   * - B4
     - low
     - Partition origins at y = 10 and x = 2 lie off the M4, M5 and M6
       track grids, so edge pins sit 16 nm off the top's tracks. The
       strips summed to 145 um in a 146 um die.
     - Origins are snapped to the track grid, the strips restated, and
       north and south partition pins are on M5 only.
     - floorplan check in CI: partition height on the 0.192 um grid,
       every pin of each placed copy on the top's tracks, pin layers by
       edge
   * - R1
     - high
     - A ring reset alone can leave a stored pattern part old and part
       new. Synchronized separately in each partition, it can resolve one
       cycle apart, and a commit at that edge writes in some partitions
       and not in others.
     - The ring reset is synchronized once in the spine and broadcast as
       ``cmd_flush`` with command timing. All partitions discard staged
       rows and handshakes at one edge, and the flush wins over a commit
       at the same edge.
     - top bench ``+test=resets``, partition bench runs ``ring_reset`` and
       ``both_resets`` (flush and commit at one edge)
   * - R2
     - medium
     - The top's IR-drop run has no figure for the partitions' current, so
       it passes with the partitions drawing nothing.
     - The top's IR run loads each partition with its measured power,
       macros included, and fails if a partition draws none.
     - ``signoff`` ir of ``vrf_top`` with each partition's measured power,
       and the target checks' partition power item, which fails on a
       partition that draws none (runs 17, 19 and 20)
   * - R3
     - medium
     - The parity error's pattern index can be read torn across the clock
       crossing, giving an index that belongs to no error.
     - The index is recorded only for the first error and held until the
       flag is cleared. The ring domain captures it only after it has seen
       the synchronized flag, and reports flag and index from that one
       copy.
     - top bench ``+test=parity``
   * - D1
     - low
     - The README's layout picture is dominated by the supply grid and the
       routing, and shows neither the macros, the spine's side columns nor
       the keep-out.
     - A floorplan picture of each level is drawn from the final database
       with macros, placement density, keep-out and partition outlines,
       and supply straps left out.
     - ``make pictures`` on the release build (run 20), the README's
       picture
   * - D2
     - low
     - The die is 3.6 times as wide as it is tall, against about four in
       the requirements.
     - The outline is frozen. The specification explains the ratio (section
       RTL freeze), and the target table gives the measured one.
     - README target table (die row)
   * - D3
     - low
     - The two latency limits were shown on the RTL only.
     - Both benches print and check the latencies on the final netlists.
     - ``LATENCY`` lines of the gatesim runs ``stations`` and ``lanes``
       (runs 14 and 17), and the fully gate-level probe of runs 10 and 11
       (run 14)
