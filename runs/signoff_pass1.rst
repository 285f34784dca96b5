Sign-off on the first routed database
=====================================

A whole sign-off run (signoff-1, ``signoff run signoff/pde.toml --record``) was
made on the routed database of commit b1976d2, which is ``6_final.odb`` after
eco-2 with its GDS and the synthesized netlist. Of the 34 checks, 27 pass, electrical is open, slack
fails and five do not apply. The open item is listed in the sign-off pending
list. The design is therefore not signed off.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
     - Items passed
     - Figures
   * - lock
     - PASS
     - 2 of 2
     -
   * - frozen
     - N/A
     -
     - the configuration freezes nothing
   * - rebuilt
     - N/A
     -
     - no rebuilt view is listed
   * - design
     - PASS
     - 14 of 14
     -
   * - size
     - PASS
     - 2 of 2
     - 23,404 synthesised cells of the 60,000 planned
   * - structure
     - PASS
     - 6 of 6
     -
   * - antenna
     - PASS
     - 1 of 1
     -
   * - placement
     - PASS
     - 3 of 3
     -
   * - coverage
     - PASS
     - 3 of 3
     -
   * - crossings
     - PASS
     - 7 of 7
     -
   * - equiv
     - PASS
     - 6 of 6
     -
   * - bench
     - PASS
     - 16 of 16
     -
   * - parasitics
     - PASS
     - 3 of 3
     -
   * - electrical
     - OPEN
     - 17 of 19
     - slew at ``u_tree1.u_macro/A_DIN[30]`` in both modes
   * - corners
     - PASS
     - 12 of 12
     -
   * - slack
     - FAIL
     - 33 of 36
     - shift-mode hold at the three corners
   * - grid
     - PASS
     - 7 of 7
     -
   * - constrained
     - PASS
     - 19 of 19
     -
   * - clocks
     - PASS
     - 16 of 16
     -
   * - exceptions
     - PASS
     - 3 of 3
     -
   * - sdc
     - PASS
     - 21 of 21
     -
   * - macros
     - PASS
     - 11 of 11
     -
   * - power
     - PASS
     - 4 of 4
     -
   * - routing
     - PASS
     - 6 of 6
     -
   * - gatesim
     - PASS
     - 24 of 24
     -
   * - ir
     - PASS
     - 2 of 2
     -
   * - lvs
     - PASS
     - 11 of 11
     -
   * - rtl
     - PASS
     - 6 of 6
     -
   * - mutants
     - PASS
     - 2 of 2
     - survivors 29, 95 and 113, as listed in Verification
   * - drc
     - PASS
     - 3 of 3
     - the kit's deck, 1,625 s
   * - levels
     - N/A
     -
     - no macro is a hardened block
   * - goals
     - PASS
     - 1 of 1
     -
   * - faults
     - N/A
     -
     - no fault is listed
   * - record
     - N/A
     -
     - 15 figures written, not compared

.. list-table:: Failing items
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Worst
     - Limit
     - Worst item
     - Extent
   * - electrical (slew)
     - func
     - slow
     - 0.5975 ns
     - 0.5952 ns
     - ``u_tree1.u_macro/A_DIN[30]``
     - 1 pin
   * - electrical (slew)
     - shift
     - slow
     - 0.5975 ns
     - 0.5952 ns
     - ``u_tree1.u_macro/A_DIN[30]``
     - 1 pin
   * - slack (hold)
     - shift
     - slow
     - -0.302 ns
     - 0
     - ``scan_in[4]`` to ``u_coef1.rdata[60]_reg/SCD``
     - 3 of 13,034 endpoints, 0.460 ns in all
   * - slack (hold)
     - shift
     - typical
     - -0.232 ns
     - 0
     - ``scan_in[4]`` to ``u_coef1.rdata[60]_reg/SCD``
     - 3 of 13,034 endpoints, 0.368 ns in all
   * - slack (hold)
     - shift
     - fast
     - -0.204 ns
     - 0
     - ``scan_in[4]`` to ``u_coef1.rdata[60]_reg/SCD``
     - 4 of 13,034 endpoints, 0.404 ns in all

The figures that the run recorded:

.. list-table:: Recorded figures
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area
     - 0.775 mm2
   * - Core area
     - 3.241 mm2
   * - Die area
     - 3.431 mm2
   * - Cells after synthesis
     - 25,062
   * - Wire length
     - 2.68 m
   * - Power on the workload
     - 9.85 mW
   * - Period
     - 8.333 ns
   * - Worst setup slack
     - +0.577 ns
   * - Worst hold slack
     - -0.302 ns
   * - Timed endpoints
     - 26,877
   * - Exceptions (endpoints they cover)
     - 16 (104)

The worst slack of each mode and corner, from the sign-off timing:

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.577
     - +0.035
   * - func
     - typical
     - +2.529
     - +0.038
   * - func
     - fast
     - +3.147
     - +0.032
   * - shift
     - slow
     - +5.323
     - -0.302
   * - shift
     - typical
     - +6.602
     - -0.232
   * - shift
     - fast
     - +7.284
     - -0.204

Slew at an SRAM data input
--------------------------

``A_DIN[30]`` of ``u_tree1`` reaches 0.5975 ns at the slow corner against its
0.5952 ns limit, in both modes. The pin (net ``net9305``) was not over its
limit before the ECO, whose slew buffers took the slower ``A_DIN[42]`` and
``A_DIN[32]`` (nets ``net9292`` and ``net9303``). The ECO then routed 413
changed nets again, and the reroute lengthened this net after its slew repair
(see Routing and timing ECO, Slow routed nets).

The driver of ``clkbuf_4_2_0_clock_registers_0_net`` has 3 loads and 7 antenna
diodes. The flow's timer reports a fanout of 10 against 8, while sign-off
counts antenna diodes as capacitance and not as fanout, and passes it.

Shift-mode hold at the scan inputs
----------------------------------

With the hold check between the clocks dropped in the shift constraints, the
remaining misses run from a core scan input to the first flop of its chain:

.. list-table:: Failing scan inputs (hold slack, ns)
   :header-rows: 1

   * - Port
     - First flop
     - slow
     - typical
     - fast
   * - ``scan_in[4]``
     - ``u_coef1.rdata[60]_reg``
     - -0.302
     - -0.232
     - -0.204
   * - ``scan_in[3]``
     - ``u_coef0.rdata[0]_reg``
     - -0.110
     - -0.092
     - -0.102
   * - ``scan_in[7]``
     - ``u_tree1.rdata[60]_reg``
     - -0.049
     - -0.045
     - -0.063
   * - ``scan_in[6]``
     - ``u_tree0.rdata[0]_reg``
     - +0.037
     - +0.004
     - -0.035

The port's budget follows the mean ``clk_core`` edge at the registers (4.03 ns
early arrival at the slow corner), while the clock of
``u_coef1.rdata[60]_reg`` comes through a branch of delay cells and arrives at
4.71 ns. From the slow-corner hold report:

.. code-block:: text

                                 0.0000    4.0263 v input external delay
        1    6.6909    0.0369    0.0140    4.0403 v scan_in[4] (in)
                       0.1033    0.0093    4.2069 v u_coef1.rdata[60]_reg/SCD (sg13g2_sdfrbpq_2)
                       0.0306    0.0017    4.7135 ^ u_coef1.rdata[60]_reg/CLK (sg13g2_sdfrbpq_2)
                                -0.2546    4.5089   library hold time
                                          -0.3020   slack (VIOLATED)

The flow loads only the functional constraints, which gave the scan ports no
hold budget, and hold repair never saw these paths. From commit ee76e27 on, the
flow branch of ``constraints/func.sdc`` (``test_controls_free``) gives them one
for the next pass. There the scan ports get a minimum delay of 0 against their clock's mean edge,
as in the shift constraints, and repair can buffer the first flop of each
chain.

Not covered by the passing checks
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Not covered
   * - equiv, rtl
     - compared with ``scan_en`` and ``test_mode`` at 0 only, and without
       ``scan_out[0]`` to ``scan_out[7]``
   * - crossings
     - shift mode is not searched, and Gray coding, pulse widths and data
       stability are left to the bench
   * - constrained
     - ``rst_core_n`` and ``rst_pix_n`` are bounded by ``set_max_delay``
       alone, with no port budget
   * - corners
     - the kit's RC rules are nominal, and the maximum and minimum RC are its
       capacitance times 1.12 and 0.88
   * - routing
     - the router's checker skips some LEF58_ENCLOSURE rules, and nets with a
       non-default rule are held to the LEF's spacing
   * - power
     - activity comes from a run without cell delays, with no glitch power
   * - ir
     - static drop with ideal supplies at the TopMetal1 pins (40 for VSS, 41
       for VDD)
   * - drc, lvs
     - the two SRAM macros are black boxes, and DRC does not check density
