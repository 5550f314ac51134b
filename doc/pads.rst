Pad list
========

This page is generated from the final layout's DEF by ``scripts/pad_list.py``,
which ``make pad-page``, ``make handoff-views`` and ``make handoff`` run.
Do not edit it by hand.

The die is 2,553 x 2,553 um with 72 pads, 54 for signals
and 18 for supplies. The west side holds 18, the south side 21,
the east side 20 and the north side 13. Pads are numbered
counterclockwise seen from above, from the northmost pad of the west side,
and the order along a side follows the same direction. The coordinates are
those of each bond pad's centre, from the die's south-west corner.

Every signal pad runs its pad side on IOVDD and IOVSS at 3.3 V and its core
side on VDD and VSS at 1.2 V, and belongs to the I/O domain with the IOVDD
and IOVSS pads. The VDD and VSS pads feed the core domain.

.. list-table::
   :header-rows: 1
   :widths: 6 8 7 20 16 10 13 10 10

   * - pad
     - side
     - order
     - pad cell
     - signal
     - direction
     - supply domain
     - x (um)
     - y (um)
   * - 1
     - west
     - 1
     - ``sg13g2_IOPadIn``
     - ``pix_pkt``
     - input
     - I/O, 3.3 V
     - 105.00
     - 2152.00
   * - 2
     - west
     - 2
     - ``sg13g2_IOPadIn``
     - ``pix_frame``
     - input
     - I/O, 3.3 V
     - 105.00
     - 2048.00
   * - 3
     - west
     - 3
     - ``sg13g2_IOPadIn``
     - ``pix_line``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1944.00
   * - 4
     - west
     - 4
     - ``sg13g2_IOPadIn``
     - ``pix_data[13]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1840.00
   * - 5
     - west
     - 5
     - ``sg13g2_IOPadIn``
     - ``pix_data[12]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1736.00
   * - 6
     - west
     - 6
     - ``sg13g2_IOPadIn``
     - ``pix_data[11]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1632.00
   * - 7
     - west
     - 7
     - ``sg13g2_IOPadIn``
     - ``pix_data[10]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1528.00
   * - 8
     - west
     - 8
     - ``sg13g2_IOPadIn``
     - ``pix_data[9]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1424.00
   * - 9
     - west
     - 9
     - ``sg13g2_IOPadIn``
     - ``pix_data[8]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1320.00
   * - 10
     - west
     - 10
     - ``sg13g2_IOPadIn``
     - ``pix_clk``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1216.00
   * - 11
     - west
     - 11
     - ``sg13g2_IOPadIn``
     - ``pix_data[7]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1112.00
   * - 12
     - west
     - 12
     - ``sg13g2_IOPadIn``
     - ``pix_data[6]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 1008.00
   * - 13
     - west
     - 13
     - ``sg13g2_IOPadIn``
     - ``pix_data[5]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 904.00
   * - 14
     - west
     - 14
     - ``sg13g2_IOPadIn``
     - ``pix_data[4]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 800.00
   * - 15
     - west
     - 15
     - ``sg13g2_IOPadIn``
     - ``pix_data[3]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 696.00
   * - 16
     - west
     - 16
     - ``sg13g2_IOPadIn``
     - ``pix_data[2]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 592.00
   * - 17
     - west
     - 17
     - ``sg13g2_IOPadIn``
     - ``pix_data[1]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 488.00
   * - 18
     - west
     - 18
     - ``sg13g2_IOPadIn``
     - ``pix_data[0]``
     - input
     - I/O, 3.3 V
     - 105.00
     - 384.00
   * - 19
     - south
     - 1
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - I/O, 3.3 V
     - 370.00
     - 105.00
   * - 20
     - south
     - 2
     - ``sg13g2_IOPadIn``
     - ``scan_in[0]``
     - input
     - I/O, 3.3 V
     - 460.00
     - 105.00
   * - 21
     - south
     - 3
     - ``sg13g2_IOPadIn``
     - ``scan_in[1]``
     - input
     - I/O, 3.3 V
     - 550.00
     - 105.00
   * - 22
     - south
     - 4
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core, 1.2 V
     - 640.00
     - 105.00
   * - 23
     - south
     - 5
     - ``sg13g2_IOPadIn``
     - ``scan_in[2]``
     - input
     - I/O, 3.3 V
     - 730.00
     - 105.00
   * - 24
     - south
     - 6
     - ``sg13g2_IOPadIn``
     - ``scan_in[3]``
     - input
     - I/O, 3.3 V
     - 820.00
     - 105.00
   * - 25
     - south
     - 7
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core, 1.2 V
     - 910.00
     - 105.00
   * - 26
     - south
     - 8
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - input
     - I/O, 3.3 V
     - 1000.00
     - 105.00
   * - 27
     - south
     - 9
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - input
     - I/O, 3.3 V
     - 1090.00
     - 105.00
   * - 28
     - south
     - 10
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - I/O, 3.3 V
     - 1180.00
     - 105.00
   * - 29
     - south
     - 11
     - ``sg13g2_IOPadIn``
     - ``core_clk``
     - input
     - I/O, 3.3 V
     - 1270.00
     - 105.00
   * - 30
     - south
     - 12
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - input
     - I/O, 3.3 V
     - 1360.00
     - 105.00
   * - 31
     - south
     - 13
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - I/O, 3.3 V
     - 1450.00
     - 105.00
   * - 32
     - south
     - 14
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[0]``
     - output
     - I/O, 3.3 V
     - 1540.00
     - 105.00
   * - 33
     - south
     - 15
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[1]``
     - output
     - I/O, 3.3 V
     - 1630.00
     - 105.00
   * - 34
     - south
     - 16
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core, 1.2 V
     - 1720.00
     - 105.00
   * - 35
     - south
     - 17
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[2]``
     - output
     - I/O, 3.3 V
     - 1810.00
     - 105.00
   * - 36
     - south
     - 18
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[3]``
     - output
     - I/O, 3.3 V
     - 1900.00
     - 105.00
   * - 37
     - south
     - 19
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core, 1.2 V
     - 1990.00
     - 105.00
   * - 38
     - south
     - 20
     - ``sg13g2_IOPadIn``
     - ``link_clk``
     - input
     - I/O, 3.3 V
     - 2080.00
     - 105.00
   * - 39
     - south
     - 21
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - I/O, 3.3 V
     - 2170.00
     - 105.00
   * - 40
     - east
     - 1
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[0]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 374.00
   * - 41
     - east
     - 2
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[1]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 468.00
   * - 42
     - east
     - 3
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[2]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 562.00
   * - 43
     - east
     - 4
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[3]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 656.00
   * - 44
     - east
     - 5
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[4]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 750.00
   * - 45
     - east
     - 6
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[5]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 844.00
   * - 46
     - east
     - 7
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[6]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 938.00
   * - 47
     - east
     - 8
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[7]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1032.00
   * - 48
     - east
     - 9
     - ``sg13g2_IOPadOut30mA``
     - ``link_valid``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1126.00
   * - 49
     - east
     - 10
     - ``sg13g2_IOPadOut30mA``
     - ``link_fclk``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1220.00
   * - 50
     - east
     - 11
     - ``sg13g2_IOPadOut30mA``
     - ``link_frame``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1314.00
   * - 51
     - east
     - 12
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[8]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1408.00
   * - 52
     - east
     - 13
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[9]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1502.00
   * - 53
     - east
     - 14
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[10]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1596.00
   * - 54
     - east
     - 15
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[11]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1690.00
   * - 55
     - east
     - 16
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[12]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1784.00
   * - 56
     - east
     - 17
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[13]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1878.00
   * - 57
     - east
     - 18
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[14]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 1972.00
   * - 58
     - east
     - 19
     - ``sg13g2_IOPadOut30mA``
     - ``link_data[15]``
     - output
     - I/O, 3.3 V
     - 2448.00
     - 2066.00
   * - 59
     - east
     - 20
     - ``sg13g2_IOPadIn``
     - ``link_ready``
     - input
     - I/O, 3.3 V
     - 2448.00
     - 2160.00
   * - 60
     - north
     - 1
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - I/O, 3.3 V
     - 2126.00
     - 2448.00
   * - 61
     - north
     - 2
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core, 1.2 V
     - 1984.00
     - 2448.00
   * - 62
     - north
     - 3
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core, 1.2 V
     - 1842.00
     - 2448.00
   * - 63
     - north
     - 4
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - I/O, 3.3 V
     - 1700.00
     - 2448.00
   * - 64
     - north
     - 5
     - ``sg13g2_IOPadOut16mA``
     - ``stat_busy``
     - output
     - I/O, 3.3 V
     - 1558.00
     - 2448.00
   * - 65
     - north
     - 6
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core, 1.2 V
     - 1416.00
     - 2448.00
   * - 66
     - north
     - 7
     - ``sg13g2_IOPadOut16mA``
     - ``stat_error``
     - output
     - I/O, 3.3 V
     - 1274.00
     - 2448.00
   * - 67
     - north
     - 8
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core, 1.2 V
     - 1132.00
     - 2448.00
   * - 68
     - north
     - 9
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - I/O, 3.3 V
     - 990.00
     - 2448.00
   * - 69
     - north
     - 10
     - ``sg13g2_IOPadOut16mA``
     - ``stat_alarm``
     - output
     - I/O, 3.3 V
     - 848.00
     - 2448.00
   * - 70
     - north
     - 11
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core, 1.2 V
     - 706.00
     - 2448.00
   * - 71
     - north
     - 12
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core, 1.2 V
     - 564.00
     - 2448.00
   * - 72
     - north
     - 13
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - I/O, 3.3 V
     - 422.00
     - 2448.00
