Placement repair and capture flops
==================================

The first placements of the full design missed the clock badly. Plain
``repair_design`` strung ``sg13g2_buf_1`` cells along the wide nets that the
kit's fanout limit of 8 forces to be buffered:

.. code-block:: text

   worst slack max -3.24
   tns max -517

Gain-based buffering (``repair_design -buffer_gain 4``) sizes those trees
instead. The SRAM read paths then led: global placement left the flops that
capture DOUT up to 547 um from their pins, while the macro's clock-to-DOUT
(6.77 ns at the slow corner) leaves about 1 ns for the wire. The place stage now
pulls each capture flop beside its DOUT pin (all within 36 um). Pulling the
wrappers' input registers as well made the address paths worse:

.. code-block:: text

   worst slack max -0.610
   tns max -7.115

so they stay where placement puts them. The detailed placer also treated the
partial blockages over the SRAM channels as hard ones (1,022 cells failed to
legalize), so the blockages are made soft after global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - place-1
     - plain repair
     - -3.24
     - -517
   * - place-2
     - gain buffering, capture flops and input registers pulled
     - -0.61
     - -7.1
   * - place-3
     - capture flops pulled only
     - +0.99
     - 0

The worst path of place-4 is an SRAM read, ``u_coef0.u_macro`` to
``u_coef0.rdata[15]_reg``. These figures use ideal clocks. The clock tree will
clock the SRAMs about 1 ns ahead of the registers, which the read paths need at
the slow corner.

The worst path of place-4 (from the place stage's setup report):

.. code-block:: text

   Startpoint: u_coef0.u_macro
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_coef0.rdata[15]_reg
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   Corner: slow

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                      0.000    0.000    0.000   clock clk_core (rise edge)
                               0.000    0.000   clock network delay (ideal)
                      0.000    0.000    0.000 ^ u_coef0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1    0.008    0.073    6.759    6.759 ^ u_coef0.u_macro/A_DOUT[15] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                      0.055    0.000    6.760 ^ u_coef0.rdata[15]_reg/D (sg13g2_sdfrbpq_2)
                                        6.760   data arrival time

                      0.000    8.333    8.333   clock clk_core (rise edge)
                               0.000    8.333   clock network delay (ideal)
                              -0.250    8.083   clock uncertainty
                               0.000    8.083   clock reconvergence pessimism
                                        8.083 ^ u_coef0.rdata[15]_reg/CLK (sg13g2_sdfrbpq_2)
                              -0.334    7.749   library setup time
                                        7.749   data required time
   ---------------------------------------------------------------------------------
                                        7.749   data required time
                                       -6.760   data arrival time
   ---------------------------------------------------------------------------------
                                        0.990   slack (MET)
