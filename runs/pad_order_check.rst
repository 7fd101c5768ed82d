.. ============================================================================
.. pad_order_check.rst  Pad order check and pad list on the final layout
.. ============================================================================

Pad Order and Pad List
======================

Section 7 of the Adak-DLE Specification gave the signal pads of each side in
order but the supply pads only as counts, and its west row listed the signals
in an order that the pad ring does not have. The section now gives every pad
of every side in the order of the pad ring script, supply pads included, with
the direction of each list. The pad order check reads that table and the pad
cells of a DEF and compares them side by side. The pad list writer reads the
same DEF and writes the Adak-DLE Pad List with the package pins, pad cells,
supply domains and bond-pad centres.

Both scripts were run on the final layout after the ECO
(``build/flow/final/adak_dle.def``, MD5 37ffc595fb9486924d711f225db3d498)
and on the placed DEF of the same ring
(``build/flow/results/ihp-sg13g2/adak_dle/base/3_place.odb.def``). The pad
list in ``doc/`` was written from the final layout. The commands were of the
following form, each from the top of the checkout with ``FLOW_HOME`` set,
since the pad and bond-pad LEF are read from the flow's IHP platform::

   python3 scripts/check_pad_order.py DEF [--spec SPECIFICATION]
   python3 scripts/write_pad_list.py DEF --out PAD_LIST

Bad inputs were made from copies of the final DEF and of the specification
in ``build/checks/pad_order``. They are listed in the following table.

====================  =============  ==================================================
Input                 Copy of        Change
====================  =============  ==================================================
swapped_lcd_r.def     final DEF      pad cells and bond pads of ``lcd_r[2]`` and
                                     ``lcd_r[3]`` exchange places
no_irq_bond.def       final DEF      bond pad of ``irq`` and its net connection removed
no_vss_e0.def         final DEF      the east VSS pad cell removed
irq_unnamed.def       final DEF      port pin taken off the net ``irq``
truncated.def         final DEF      first 200,000 lines only
missing.def           (none)         file does not exist
spec_unparsed.rst     specification  ``lcd_r[0]`` to ``lcd_r[4]`` written as
                                     ``lcd_r[4:0]``
spec_no_scan_en.rst   specification  ``scan_en`` dropped from the west row
====================  =============  ==================================================

The results are given in the following table. Each FAIL ended with exit
status 1, and a failing pad list run wrote no file.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Script
     - Input
     - Result line
   * - check_pad_order
     - final DEF
     - ``PASS  56 pads on 4 sides in the order of section 7 of
       doc/specification.rst, layout build/flow/final/adak_dle.def``
   * - check_pad_order
     - placed DEF
     - ``PASS  56 pads on 4 sides in the order of section 7 of
       doc/specification.rst, layout
       build/flow/results/ihp-sg13g2/adak_dle/base/3_place.odb.def``
   * - write_pad_list
     - final DEF
     - ``PASS  56 pads with bond pads from build/flow/final/adak_dle.def
       written to doc/pad_list.rst``
   * - write_pad_list
     - placed DEF
     - ``PASS``, the same pad list apart from the source line
   * - check_pad_order
     - swapped_lcd_r.def
     - ``FAIL  south side, pad 5 from the west: the specification has
       lcd_r[2], the layout lcd_r[3] (u_pad_lcd_r_3.u_cell)``
   * - check_pad_order
     - no_vss_e0.def
     - ``FAIL  east side, pad 11 from the south: the specification has VSS,
       the layout lcd_hsync (u_pad_lcd_hsync.u_cell)``
   * - check_pad_order
     - spec_unparsed.rst
     - FAIL  section 7, south row: cannot read the pad '\`\`lcd_r[4:0]\`\`'
   * - check_pad_order
     - spec_no_scan_en.rst
     - ``FAIL  west side, pad 4 from the south: the specification has rst_n,
       the layout scan_en (u_pad_scan_en.u_cell)``
   * - check_pad_order
     - missing.def
     - ``FAIL  DEF build/checks/pad_order/missing.def does not exist``
   * - write_pad_list
     - no_irq_bond.def
     - ``FAIL  pad u_pad_irq.u_cell (irq) has no bond pad beside it``
   * - write_pad_list
     - no_vss_e0.def
     - ``FAIL  55 pad cells in build/checks/pad_order/no_vss_e0.def,
       expected 56``
   * - write_pad_list
     - irq_unnamed.def
     - ``FAIL  pad u_pad_irq.u_cell (sg13g2_IOPadOut16mA): no single port on
       its pad pin``
   * - write_pad_list
     - truncated.def
     - ``FAIL  build/checks/pad_order/truncated.def has no END DESIGN, so it
       is incomplete``

The order check passes on ``no_irq_bond.def`` and the pad list writer on
``swapped_lcd_r.def``, as intended, because the check reads only the pad
cells and the writer does not judge the order. The check compares only the
order and the nets of the pads. The writer checks that the cell of each
signal pad has the direction of its port in the DEF, but the pad cells were
not compared with the Adak-DLE Interface Specification. The bond-pad centres
were taken from the DEF and were not compared with the GDS.
