Integration notes
=================

You place ``pde`` as one hard block. It needs one supply pair, VDD and VSS, on
its vertical TopMetal1 straps, and you must keep TopMetal2 for the chip's own
grid. Signals enter and leave on Metal3 (horizontal edges) and Metal4 (vertical
edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget outside the block
   * - West
     - ``pix_*``
     - input delay 17 ns, ``pix_tready`` output delay 17 ns, from ``clk_pix``
   * - North
     - ``det_*``
     - output delay 3.8 ns, ``det_tready`` input delay 3.8 ns, from ``clk_core``
   * - South
     - ``clk_core`` (mouth of ch2), ``clk_pix`` (mouth of ch1), ``rst_*``,
       ``scan_*``, ``test_mode``
     - asynchronous resets; scan at 25 MHz

The budgets count from the mean clock arrival at the block's port registers,
which the block's Liberty views carry. Every port that switches is registered
next to its pin.

Clocks and resets
-----------------

Drive ``clk_core`` at 120 MHz and ``clk_pix`` at 24 MHz from unrelated sources. Hold
each reset low for at least eight ``clk_pix`` periods with both clocks running.
Either reset may be applied alone. After a core reset you must send the model
again before frames give detections.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional mode. In scan shift drive both
clock ports with the 25 MHz shift clock and hold ``test_mode`` high. Chain 0 is
the ``clk_pix`` chain.

Deliverables
------------

The block is 2,165.28 x 1,665.60 um. ``make views`` writes the hand-off set to
``build/pde/views``: the GDS, the LEF abstract, Liberty at the slow and fast
corners (each written in a session with that corner alone loaded), the netlist,
the SPEF of both corners and the functional SDC. The shift-mode SDC is
``constraints/shift.sdc``. The installed sign-off command passes on this set's
database, and the own checks on it, the idle and quarter-rate power among
them, pass (see the README).
