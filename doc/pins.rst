.. Written by flow/pin_table.py from build/route/pdcch.def. Run make pin_table to renew it.

The die is 297.062 x 230.480 um. Positions are pin centres in um from the die's south-west corner,
along the edge (x on the north and south edges, y on the east and west edges). The DEF holds 357
signal pins and 2 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 28 8 7 8 8 12 12 17

   * - Pins
     - Dir
     - Edge
     - Layer
     - Count
     - From (um)
     - To (um)
     - Bits along the edge
   * - ``rst_rx_n``
     - input
     - N
     - M5
     - 1
     - 35.532
     -
     -
   * - ``clk_rx_a``
     - input
     - N
     - M5
     - 1
     - 38.316
     -
     -
   * - ``clk_rx_b``
     - input
     - N
     - M5
     - 1
     - 38.412
     -
     -
   * - ``clk_rx_sel``
     - input
     - N
     - M5
     - 1
     - 38.604
     -
     -
   * - ``clk_rx_ack``
     - output
     - N
     - M5
     - 1
     - 43.308
     -
     -
   * - ``clk_core_ack``
     - output
     - N
     - M5
     - 1
     - 48.780
     -
     -
   * - ``clk_ring``
     - input
     - N
     - M5
     - 1
     - 62.124
     -
     -
   * - ``clk_core_sel``
     - input
     - N
     - M5
     - 1
     - 63.852
     -
     -
   * - ``ring_in[3:0]``
     - input
     - N
     - M5
     - 4
     - 70.092
     - 70.860
     - mixed
   * - ``rst_ring_n``
     - input
     - N
     - M5
     - 1
     - 73.356
     -
     -
   * - ``ring_out[3:0]``
     - output
     - N
     - M5
     - 4
     - 74.124
     - 74.412
     - mixed
   * - ``rst_core_n``
     - input
     - N
     - M5
     - 1
     - 108.012
     -
     -
   * - ``clk_core_a``
     - input
     - N
     - M5
     - 1
     - 140.556
     -
     -
   * - ``clk_core_b``
     - input
     - N
     - M5
     - 1
     - 140.652
     -
     -
   * - ``clk_scan``
     - input
     - N
     - M5
     - 1
     - 140.748
     -
     -
   * - ``dci_data[159:0]``
     - output
     - E
     - M4
     - 160
     - 138.924
     - 221.388
     - mixed
   * - ``slot_number[4:0]``
     - input
     - E
     - M4
     - 5
     - 157.260
     - 161.100
     - ascending
   * - ``slot_toggle``
     - input
     - E
     - M4
     - 1
     - 164.172
     -
     -
   * - ``sleep_wake``
     - output
     - E
     - M4
     - 1
     - 165.708
     -
     -
   * - ``sleep_req``
     - output
     - E
     - M4
     - 1
     - 165.804
     -
     -
   * - ``dci_ready``
     - input
     - E
     - M4
     - 1
     - 181.068
     -
     -
   * - ``dci_valid``
     - output
     - E
     - M4
     - 1
     - 181.164
     -
     -
   * - ``scan_in[15:0]``
     - input
     - S
     - M5
     - 16
     - 5.100
     - 291.948
     - mixed
   * - ``test_mode``
     - input
     - S
     - M5
     - 1
     - 53.388
     -
     -
   * - ``scan_en``
     - input
     - S
     - M5
     - 1
     - 103.020
     -
     -
   * - ``scan_out[15:0]``
     - output
     - S
     - M5
     - 16
     - 224.556
     - 230.220
     - mixed
   * - ``sym_data[127:0]``
     - input
     - W
     - M4
     - 128
     - 128.748
     - 142.188
     - mixed
   * - ``sym_first``
     - input
     - W
     - M4
     - 1
     - 136.620
     -
     -
   * - ``sym_last``
     - input
     - W
     - M4
     - 1
     - 137.196
     -
     -
   * - ``sym_valid``
     - input
     - W
     - M4
     - 1
     - 157.452
     -
     -
   * - ``sym_ready``
     - output
     - W
     - M4
     - 1
     - 159.276
     -
     -

Supply pins, by the centre lines of their straps:

.. list-table::
   :header-rows: 1
   :widths: 8 9 7 8 11 11 11 11 18

   * - Net
     - Use
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First (um)
     - Last (um)
     - Runs (um)
   * - ``VDD``
     - power
     - M7, vertical
     - 27
     - 0.544
     - 10.800
     - 5.914
     - 286.714
     - 0.000 to 230.480
   * - ``VSS``
     - ground
     - M7, vertical
     - 27
     - 0.544
     - 10.800
     - 5.050
     - 285.850
     - 0.000 to 230.480
