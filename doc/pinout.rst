Pin order
=========

The pads are listed by die edge. The south row is numbered from west to east, and the west and
east edges from south to north, as are the north pads from west to east. This page is written by
``scripts/pinout.py`` from the pad table of ``flow/pads.tcl``.

======  =========  ====================  ======================  ============
edge    position   pad                   instance                function
======  =========  ====================  ======================  ============
south   1          rx_data[0]            u_pad_rx_data_0         input
south   2          rx_data[1]            u_pad_rx_data_1         input
south   3          rx_data[2]            u_pad_rx_data_2         input
south   4          rx_data[3]            u_pad_rx_data_3         input
south   5          rx_data[4]            u_pad_rx_data_4         input
south   6          rx_data[5]            u_pad_rx_data_5         input
south   7          rx_data[6]            u_pad_rx_data_6         input
south   8          rx_data[7]            u_pad_rx_data_7         input
south   9          rx_valid              u_pad_rx_valid          input
south   10         rx_parity             u_pad_rx_parity         input
south   11         rx_clk                u_pad_rx_clk            input
south   12         IOVDD                 u_pad_iovdd_0           pad supply
south   13         IOVSS                 u_pad_iovss_0           pad ground
south   14         fb_data[0]            u_pad_fb_data_0         output
south   15         fb_data[1]            u_pad_fb_data_1         output
south   16         fb_data[2]            u_pad_fb_data_2         output
south   17         fb_data[3]            u_pad_fb_data_3         output
south   18         fb_data[4]            u_pad_fb_data_4         output
south   19         fb_data[5]            u_pad_fb_data_5         output
south   20         fb_data[6]            u_pad_fb_data_6         output
south   21         fb_data[7]            u_pad_fb_data_7         output
south   22         fb_sop                u_pad_fb_sop            output
south   23         fb_eop                u_pad_fb_eop            output
south   24         fb_err                u_pad_fb_err            output
south   25         fb_valid              u_pad_fb_valid          output
south   26         fb_clk                u_pad_fb_clk            output
south   27         fb_xoff               u_pad_fb_xoff           input
south   28         IOVDD                 u_pad_iovdd_1           pad supply
south   29         IOVSS                 u_pad_iovss_1           pad ground
south   30         cb_data[0]            u_pad_cb_data_0         output
south   31         cb_data[1]            u_pad_cb_data_1         output
south   32         cb_data[2]            u_pad_cb_data_2         output
south   33         cb_data[3]            u_pad_cb_data_3         output
south   34         cb_data[4]            u_pad_cb_data_4         output
south   35         cb_data[5]            u_pad_cb_data_5         output
south   36         cb_data[6]            u_pad_cb_data_6         output
south   37         cb_data[7]            u_pad_cb_data_7         output
south   38         cb_soc                u_pad_cb_soc            output
south   39         cb_valid              u_pad_cb_valid          output
south   40         cb_parity             u_pad_cb_parity         output
south   41         cb_clk                u_pad_cb_clk            output
south   42         cb_xoff               u_pad_cb_xoff           input
west    1          IOVDD                 u_pad_iovdd_2           pad supply
west    2          IOVSS                 u_pad_iovss_2           pad ground
west    3          rst_n                 u_pad_rst_n             input
west    4          test_mode             u_pad_test_mode         input
west    5          scan_en               u_pad_scan_en           input
west    6          VDD                   u_pad_vdd_0             core supply
west    7          VSS                   u_pad_vss_0             core ground
west    8          clk                   u_pad_clk               input
west    9          IOVDD                 u_pad_iovdd_3           pad supply
west    10         IOVSS                 u_pad_iovss_3           pad ground
east    1          IOVDD                 u_pad_iovdd_4           pad supply
east    2          IOVSS                 u_pad_iovss_4           pad ground
east    3          tck                   u_pad_tck               input
east    4          tms                   u_pad_tms               input
east    5          tdi                   u_pad_tdi               input
east    6          tdo                   u_pad_tdo               output
east    7          trst_n                u_pad_trst_n            input
east    8          VDD                   u_pad_vdd_1             core supply
east    9          VSS                   u_pad_vss_1             core ground
east    10         lcd_alarm             u_pad_lcd_alarm         output
east    11         IOVDD                 u_pad_iovdd_5           pad supply
east    12         IOVSS                 u_pad_iovss_5           pad ground
north   1          VDD                   u_pad_vdd_2             core supply
north   2          VSS                   u_pad_vss_2             core ground
north   3          VDD                   u_pad_vdd_3             core supply
north   4          VSS                   u_pad_vss_3             core ground
======  =========  ====================  ======================  ============
