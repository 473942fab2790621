Paprika-TRK pinout
==================

Paprika-TRK has 72 pads, 18 on each edge between the corner cells, on a die of
2635 x 2635 um. Positions are the centres of the 70 um bond pads in um from the
die's southwest corner. West and east count from the south, south and north from the west.

This file is generated from the final routed database by ``flow/pinout.tcl`` (``make pinout``)
and is not edited by hand.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - pad cell
     - edges
     - use
   * - ``VDD``
     - 6
     - sg13g2_IOPadVdd
     - west 1, south 2, east 2, north 1
     - core logic and SRAMs, 1.2 V
   * - ``VSS``
     - 6
     - sg13g2_IOPadVss
     - west 1, south 2, east 2, north 1
     - core ground
   * - ``IOVDD``
     - 8
     - sg13g2_IOPadIOVdd
     - south 3, east 4, north 1
     - pad ring, 3.3 V
   * - ``IOVSS``
     - 8
     - sg13g2_IOPadIOVss
     - south 3, east 4, north 1
     - pad ring ground

Signal pads take ``VDD`` and ``VSS`` for their core side and ``IOVDD`` and ``IOVSS`` for
their drivers and receivers, from the pad ring. Drive is the output cell's rating in mA.

West edge
---------

.. list-table::
   :header-rows: 1

   * - position
     - x (um)
     - y (um)
     - pad
     - direction
     - pad cell
     - drive (mA)
   * - 1
     - 105.0
     - 389.0
     - ``fe_i_sign[0]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 2
     - 105.0
     - 498.0
     - ``fe_i_mag[0]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 3
     - 105.0
     - 607.0
     - ``fe_q_sign[0]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 4
     - 105.0
     - 716.0
     - ``fe_q_mag[0]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 5
     - 105.0
     - 825.0
     - ``fe_i_sign[1]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 6
     - 105.0
     - 934.0
     - ``fe_i_mag[1]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 7
     - 105.0
     - 1043.0
     - ``fe_q_sign[1]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 8
     - 105.0
     - 1152.0
     - ``fe_q_mag[1]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 9
     - 105.0
     - 1261.0
     - ``VDD``
     - power
     - sg13g2_IOPadVdd
     - -
   * - 10
     - 105.0
     - 1370.0
     - ``VSS``
     - ground
     - sg13g2_IOPadVss
     - -
   * - 11
     - 105.0
     - 1479.0
     - ``fe_i_sign[2]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 12
     - 105.0
     - 1588.0
     - ``fe_i_mag[2]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 13
     - 105.0
     - 1697.0
     - ``fe_q_sign[2]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 14
     - 105.0
     - 1806.0
     - ``fe_q_mag[2]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 15
     - 105.0
     - 1915.0
     - ``fe_i_sign[3]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 16
     - 105.0
     - 2024.0
     - ``fe_i_mag[3]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 17
     - 105.0
     - 2133.0
     - ``fe_q_sign[3]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 18
     - 105.0
     - 2242.0
     - ``fe_q_mag[3]``
     - input
     - sg13g2_IOPadIn
     - -

South edge
----------

.. list-table::
   :header-rows: 1

   * - position
     - x (um)
     - y (um)
     - pad
     - direction
     - pad cell
     - drive (mA)
   * - 1
     - 389.0
     - 105.0
     - ``clk_samp``
     - input
     - sg13g2_IOPadIn
     - -
   * - 2
     - 498.0
     - 105.0
     - ``VDD``
     - power
     - sg13g2_IOPadVdd
     - -
   * - 3
     - 607.0
     - 105.0
     - ``VSS``
     - ground
     - sg13g2_IOPadVss
     - -
   * - 4
     - 716.0
     - 105.0
     - ``IOVDD``
     - power
     - sg13g2_IOPadIOVdd
     - -
   * - 5
     - 825.0
     - 105.0
     - ``IOVSS``
     - ground
     - sg13g2_IOPadIOVss
     - -
   * - 6
     - 934.0
     - 105.0
     - ``fe_agc[0]``
     - output
     - sg13g2_IOPadOut16mA
     - 16
   * - 7
     - 1043.0
     - 105.0
     - ``fe_agc[1]``
     - output
     - sg13g2_IOPadOut16mA
     - 16
   * - 8
     - 1152.0
     - 105.0
     - ``IOVDD``
     - power
     - sg13g2_IOPadIOVdd
     - -
   * - 9
     - 1261.0
     - 105.0
     - ``IOVSS``
     - ground
     - sg13g2_IOPadIOVss
     - -
   * - 10
     - 1370.0
     - 105.0
     - ``fe_agc[2]``
     - output
     - sg13g2_IOPadOut16mA
     - 16
   * - 11
     - 1479.0
     - 105.0
     - ``fe_agc[3]``
     - output
     - sg13g2_IOPadOut16mA
     - 16
   * - 12
     - 1588.0
     - 105.0
     - ``epoch``
     - output
     - sg13g2_IOPadOut16mA
     - 16
   * - 13
     - 1697.0
     - 105.0
     - ``IOVDD``
     - power
     - sg13g2_IOPadIOVdd
     - -
   * - 14
     - 1806.0
     - 105.0
     - ``IOVSS``
     - ground
     - sg13g2_IOPadIOVss
     - -
   * - 15
     - 1915.0
     - 105.0
     - ``rst_n``
     - input
     - sg13g2_IOPadIn
     - -
   * - 16
     - 2024.0
     - 105.0
     - ``VDD``
     - power
     - sg13g2_IOPadVdd
     - -
   * - 17
     - 2133.0
     - 105.0
     - ``VSS``
     - ground
     - sg13g2_IOPadVss
     - -
   * - 18
     - 2242.0
     - 105.0
     - ``clk_core``
     - input
     - sg13g2_IOPadIn
     - -

East edge
---------

.. list-table::
   :header-rows: 1

   * - position
     - x (um)
     - y (um)
     - pad
     - direction
     - pad cell
     - drive (mA)
   * - 1
     - 2530.0
     - 389.0
     - ``VDD``
     - power
     - sg13g2_IOPadVdd
     - -
   * - 2
     - 2530.0
     - 498.0
     - ``VSS``
     - ground
     - sg13g2_IOPadVss
     - -
   * - 3
     - 2530.0
     - 607.0
     - ``IOVDD``
     - power
     - sg13g2_IOPadIOVdd
     - -
   * - 4
     - 2530.0
     - 716.0
     - ``IOVSS``
     - ground
     - sg13g2_IOPadIOVss
     - -
   * - 5
     - 2530.0
     - 825.0
     - ``clk_spi``
     - input
     - sg13g2_IOPadIn
     - -
   * - 6
     - 2530.0
     - 934.0
     - ``spi_cs_n``
     - input
     - sg13g2_IOPadIn
     - -
   * - 7
     - 2530.0
     - 1043.0
     - ``VDD``
     - power
     - sg13g2_IOPadVdd
     - -
   * - 8
     - 2530.0
     - 1152.0
     - ``VSS``
     - ground
     - sg13g2_IOPadVss
     - -
   * - 9
     - 2530.0
     - 1261.0
     - ``spi_mosi``
     - input
     - sg13g2_IOPadIn
     - -
   * - 10
     - 2530.0
     - 1370.0
     - ``spi_miso``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 11
     - 2530.0
     - 1479.0
     - ``IOVDD``
     - power
     - sg13g2_IOPadIOVdd
     - -
   * - 12
     - 2530.0
     - 1588.0
     - ``IOVSS``
     - ground
     - sg13g2_IOPadIOVss
     - -
   * - 13
     - 2530.0
     - 1697.0
     - ``irq``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 14
     - 2530.0
     - 1806.0
     - ``fault``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 15
     - 2530.0
     - 1915.0
     - ``IOVDD``
     - power
     - sg13g2_IOPadIOVdd
     - -
   * - 16
     - 2530.0
     - 2024.0
     - ``IOVSS``
     - ground
     - sg13g2_IOPadIOVss
     - -
   * - 17
     - 2530.0
     - 2133.0
     - ``IOVDD``
     - power
     - sg13g2_IOPadIOVdd
     - -
   * - 18
     - 2530.0
     - 2242.0
     - ``IOVSS``
     - ground
     - sg13g2_IOPadIOVss
     - -

North edge
----------

.. list-table::
   :header-rows: 1

   * - position
     - x (um)
     - y (um)
     - pad
     - direction
     - pad cell
     - drive (mA)
   * - 1
     - 389.0
     - 2530.0
     - ``test_mode``
     - input
     - sg13g2_IOPadIn
     - -
   * - 2
     - 498.0
     - 2530.0
     - ``scan_en``
     - input
     - sg13g2_IOPadIn
     - -
   * - 3
     - 607.0
     - 2530.0
     - ``scan_in[0]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 4
     - 716.0
     - 2530.0
     - ``scan_in[1]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 5
     - 825.0
     - 2530.0
     - ``scan_in[2]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 6
     - 934.0
     - 2530.0
     - ``VDD``
     - power
     - sg13g2_IOPadVdd
     - -
   * - 7
     - 1043.0
     - 2530.0
     - ``VSS``
     - ground
     - sg13g2_IOPadVss
     - -
   * - 8
     - 1152.0
     - 2530.0
     - ``scan_in[3]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 9
     - 1261.0
     - 2530.0
     - ``scan_in[4]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 10
     - 1370.0
     - 2530.0
     - ``scan_in[5]``
     - input
     - sg13g2_IOPadIn
     - -
   * - 11
     - 1479.0
     - 2530.0
     - ``scan_out[0]``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 12
     - 1588.0
     - 2530.0
     - ``scan_out[1]``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 13
     - 1697.0
     - 2530.0
     - ``scan_out[2]``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 14
     - 1806.0
     - 2530.0
     - ``scan_out[3]``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 15
     - 1915.0
     - 2530.0
     - ``scan_out[4]``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 16
     - 2024.0
     - 2530.0
     - ``scan_out[5]``
     - output
     - sg13g2_IOPadOut4mA
     - 4
   * - 17
     - 2133.0
     - 2530.0
     - ``IOVDD``
     - power
     - sg13g2_IOPadIOVdd
     - -
   * - 18
     - 2242.0
     - 2530.0
     - ``IOVSS``
     - ground
     - sg13g2_IOPadIOVss
     - -
