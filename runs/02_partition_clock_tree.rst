Partition clock tree and SRAM clock pins
========================================

The partition's tree is built from the ``clk`` and ``ring_clk`` pins with
BUFx8 and BUFx12 (LVT) and clock wires estimated on M5. The ten SRAMs' 18
clock pins are taken off the ``clk`` net before ``clock_tree_synthesis`` and
put back afterwards on buffers of their own, fed from the register tree,
because the tree builder would otherwise give them a macro tree of their
own. After the tree the SDC is read again with ``::clock_tree_built`` set, so
that the port budgets take their reference pins from the built tree, and
setup is repaired at SS and hold at FF with a 10 ps margin, with
``scan_en`` freed so that the shift paths are repaired as well. It was made
by ``make cts-partition``.

First placement of the SRAM clock buffers
-----------------------------------------

The first version put each SRAM clock buffer at the macro's clock pin and
fed it from the input net of the nearest leaf buffer. That net ends far
from the pin, so the buffer saw a slow edge and the SRAMs were clocked
about 100 ps after their write registers::

  input_net_transition = 244.07
  u_pattern_store.u_pattern_low.u_macro_clk_clock_buffer/Y   155.0   416.7
  slow u_pattern_store.staged_row*   n=234 min 285.4 max 292.8
  slow u_pattern_store.u_pattern_low.u_macro   n=1 min 391.9 max 391.9

Hold into the pattern macros' ``wd_in`` (50 ps hold time, 10% derate) then
failed by 73 ps at FF, and the hold buffers on the bank write data took
the setup of ``permute`` to ``wdata_in`` to -21 ps. The buffer was moved
beside the leaf buffer (short input wire), which cut the SRAM lateness, and
then halfway between the leaf and the pin, because beside the leaf its own
wire to the pattern macro at the outer edge added 53 ps at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - SRAM clock buffer
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - worst hold endpoint
   * - at the SRAM pin
     - -21.1
     - -72.7
     - ``u_pattern_low`` ``wd_in[107]``
   * - beside the leaf buffer
     - -4.4
     - -13.6
     - ``u_pattern_high`` ``we_in``
   * - halfway, pattern macros moved south (run 03)
     - -1.1
     - -42.7
     - ``u_pattern_high`` ``wd_in[83]``

In the last row a single ``repair_timing -hold`` pass stops with
``RSZ-0064`` while the ``wd_in`` paths still have 583 ps of setup slack. A
second pass in a scratch session fixed them and left only ``we_in`` of
``u_pattern_high`` at -9.9 ps, so the repair after global routing runs
hold twice.

The insertion delay at SS is 270 to 315 ps at the registers. The clock
gates' own pins are clocked about 200 ps before their registers (setup
skew 213 ps in ``report_clock_skew``), which the enable paths absorb.

Open after this run
-------------------

- The SRAM clock pins still arrive later than the registers that write
  them, and hold at their inputs is closed with buffers. A tree that reaches
  the SRAM pins from a branch near them would remove those buffers.
- Clock-pin slew was not measured at this stage. The ``clk`` port itself
  reads 59 to 61 ps at SS behind the SDC's BUFx4 driver.
