Partition repair after global routing, stopped in the north-west corner
======================================================================

With congestion allowed and 20 iterations, global routing of the
partition finished in 9 minutes with 1,516 overflowing gcells, and the
estimate from the global routes read::

  Total  1466623  555494  37.88%  31 / 29 / 1516
  worst slack max -60.04
  worst slack min -173.20

``repair_design`` then found 279 slew violations on nets that the router
had detoured round the congested gcells, and inserted 564 buffers. Their
legalization failed, first under the placement stage's displacement cap
and then without it::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  output4494
  [INFO DPL-0035]  hold11192
  [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

Both cells belong to the partition's north-west corner. ``output4494`` is
the port buffer of ``lane_opb[52]`` at (4.05, 129.33) um and
``hold11192`` a hold buffer at (0.81, 129.33) um, in the top row of the
strip between the bank row and the north edge. That corner is where the
residual global-routing overflow of run 03 lies: the lane port buffers
above the first bank, the hold buffers on the lane inputs (whose hold
budget is 0) and the outer edge's ``thru_ret_data_out`` pins share an
8 um strip with no room left beside the bank at x < 1.78 um. The router's
detours there make the slew violations, and the buffers that repair them
have no free site nearby.

The hold figure of -173 ps belongs to the 20-iteration routes. A scratch
global route of the same database with three iterations (its overflow was
not printed) read hold and setup much as the placement estimate did::

  u_pattern_store.u_pattern_low.u_macro/wd_in[76]    -31.1 (hold, FF)
  u_ring_node.row_tail[1]_reg/SI                      -2.9 (hold, FF)
  u_banks.g_bank[0].u_bank_a.u_macro/wdata_in[49]    -23.9 (setup, SS)
  u_banks.u_gate_bypass.u_icg/ENA                    -16.8 (setup, SS)

so the -173 ps comes from the long detours that the router takes while it
clears overflow, and will go with the crowding that causes them. Its
endpoints were not listed.

Not done in this run
--------------------

Detailed routing, fill, the final database, GDS, DEF and the routed
views of the partition were not reached, so ``signoff run
signoff/vrf_partition.toml`` was not started, and the top was not rebuilt
from routed views. The fill, final-database and GDS steps were exercised
on the tree-built database in a scratch directory (175,903 fillers, both
threshold flavours; the stream merge reported no orphan cell and left the
two SRAM cells empty as allowed).

The next step is the partition's north strip. A taller strip
(``bank_north_channel``) or a bank row that starts further from the west
edge gives the corner room for its port and hold buffers, and is a
floorplan change that reruns the partition from its floorplan.

The pin plan adds to the crowding. With the keep-out band at 72 to 102 um
in partition coordinates, the northern slice pairs have their side pins
between 103 and 129 um, which is the height of the bank row (94 to 122 um).
Every feedthrough bit of those pairs crosses the partition over the bank
macros, from the outer pin at x = 0 to the inner pin at x = 112.6 um, with
no row for a repeater between the bank pairs' 6 um channels, and the bank
row begins 1.78 um from the outer edge, so the outer pins have no room for
their buffers either. A column along the outer edge, like the 14 um column
along the inner edge, or side pins kept off the bank row's height, should
be weighed together with the taller north strip.
