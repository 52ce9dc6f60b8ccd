VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harlane_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2808960 1757700 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 5812 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 1746360 N DO 5812 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_core.g_channel\[0\].u_channel.g_lane\[0\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1184160 7560 ) FS ;
    - u_core.g_channel\[0\].u_channel.g_lane\[1\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1184160 442260 ) N ;
    - u_core.g_channel\[0\].u_channel.g_lane\[2\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1927200 7560 ) FS ;
    - u_core.g_channel\[0\].u_channel.g_lane\[3\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1927200 442260 ) N ;
    - u_core.g_channel\[1\].u_channel.g_lane\[0\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1184160 589680 ) FS ;
    - u_core.g_channel\[1\].u_channel.g_lane\[1\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1184160 1028160 ) FS ;
    - u_core.g_channel\[1\].u_channel.g_lane\[2\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1927200 589680 ) FS ;
    - u_core.g_channel\[1\].u_channel.g_lane\[3\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1927200 1028160 ) N ;
    - u_core.g_channel\[2\].u_channel.g_lane\[0\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1184160 1175580 ) FS ;
    - u_core.g_channel\[2\].u_channel.g_lane\[1\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1184160 1610280 ) N ;
    - u_core.g_channel\[2\].u_channel.g_lane\[2\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1927200 1175580 ) FS ;
    - u_core.g_channel\[2\].u_channel.g_lane\[3\].u_lane.u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1927200 1610280 ) N ;
    - u_core.u_history.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 589680 ) FS ;
    - u_core.u_history.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 9600 1028160 ) N ;
END COMPONENTS
PINS 105 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -871510 ) ( 2000 871510 )
        + LAYER TopMetal1 ( -62000 -871510 ) ( -58000 871510 )
        + LAYER TopMetal1 ( -122000 -871510 ) ( -118000 871510 )
        + LAYER TopMetal1 ( -182000 -871510 ) ( -178000 871510 )
        + LAYER TopMetal1 ( -242000 -871510 ) ( -238000 871510 )
        + LAYER TopMetal1 ( -302000 -871510 ) ( -298000 871510 )
        + LAYER TopMetal1 ( -482000 -871510 ) ( -478000 871510 )
        + LAYER TopMetal1 ( -542000 -871510 ) ( -538000 871510 )
        + LAYER TopMetal1 ( -602000 -871510 ) ( -598000 871510 )
        + LAYER TopMetal1 ( -662000 -871510 ) ( -658000 871510 )
        + LAYER TopMetal1 ( -722000 -871510 ) ( -718000 871510 )
        + LAYER TopMetal1 ( -782000 -871510 ) ( -778000 871510 )
        + LAYER TopMetal1 ( -842000 -871510 ) ( -838000 871510 )
        + LAYER TopMetal1 ( -902000 -871510 ) ( -898000 871510 )
        + LAYER TopMetal1 ( -962000 -871510 ) ( -958000 871510 )
        + LAYER TopMetal1 ( -1022000 -871510 ) ( -1018000 871510 )
        + LAYER TopMetal1 ( -1082000 -871510 ) ( -1078000 871510 )
        + LAYER TopMetal1 ( -1142000 -871510 ) ( -1138000 871510 )
        + LAYER TopMetal1 ( -1202000 -871510 ) ( -1198000 871510 )
        + LAYER TopMetal1 ( -1262000 -871510 ) ( -1258000 871510 )
        + LAYER TopMetal1 ( -1442000 -871510 ) ( -1438000 871510 )
        + LAYER TopMetal1 ( -1502000 -871510 ) ( -1498000 871510 )
        + LAYER TopMetal1 ( -1562000 -871510 ) ( -1558000 871510 )
        + LAYER TopMetal1 ( -1622000 -871510 ) ( -1618000 871510 )
        + LAYER TopMetal1 ( -1682000 -871510 ) ( -1678000 871510 )
        + LAYER TopMetal1 ( -1742000 -871510 ) ( -1738000 871510 )
        + LAYER TopMetal1 ( -1802000 -871510 ) ( -1798000 871510 )
        + LAYER TopMetal1 ( -1862000 -871510 ) ( -1858000 871510 )
        + LAYER TopMetal1 ( -1922000 -871510 ) ( -1918000 871510 )
        + LAYER TopMetal1 ( -1982000 -871510 ) ( -1978000 871510 )
        + LAYER TopMetal1 ( -2042000 -871510 ) ( -2038000 871510 )
        + LAYER TopMetal1 ( -2102000 -871510 ) ( -2098000 871510 )
        + LAYER TopMetal1 ( -2162000 -871510 ) ( -2158000 871510 )
        + LAYER TopMetal1 ( -2222000 -871510 ) ( -2218000 871510 )
        + LAYER TopMetal1 ( -2342000 -871510 ) ( -2338000 871510 )
        + LAYER TopMetal1 ( -2402000 -871510 ) ( -2398000 871510 )
        + LAYER TopMetal1 ( -2462000 -871510 ) ( -2458000 871510 )
        + LAYER TopMetal1 ( -2522000 -871510 ) ( -2518000 871510 )
        + LAYER TopMetal1 ( -2582000 -871510 ) ( -2578000 871510 )
        + LAYER TopMetal1 ( -2642000 -871510 ) ( -2638000 871510 )
        + LAYER TopMetal1 ( -2702000 -871510 ) ( -2698000 871510 )
        + LAYER TopMetal1 ( -421690 -871510 ) ( -407690 871510 )
        + LAYER TopMetal1 ( -438690 -871510 ) ( -424690 871510 )
        + LAYER TopMetal1 ( -1358010 -871510 ) ( -1344010 871510 )
        + LAYER TopMetal1 ( -1375010 -871510 ) ( -1361010 871510 )
        + LAYER TopMetal1 ( -2294330 -871510 ) ( -2280330 871510 )
        + LAYER TopMetal1 ( -2311330 -871510 ) ( -2297330 871510 )
        + FIXED ( 2739990 878850 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -871715 ) ( 2000 871715 )
        + LAYER TopMetal1 ( -62000 -871715 ) ( -58000 871715 )
        + LAYER TopMetal1 ( -122000 -871305 ) ( -118000 871715 )
        + LAYER TopMetal1 ( -182000 -871305 ) ( -178000 871715 )
        + LAYER TopMetal1 ( -242000 -871305 ) ( -238000 871715 )
        + LAYER TopMetal1 ( -302000 -871305 ) ( -298000 871715 )
        + LAYER TopMetal1 ( -482000 -871305 ) ( -478000 871715 )
        + LAYER TopMetal1 ( -542000 -871305 ) ( -538000 871715 )
        + LAYER TopMetal1 ( -602000 -871305 ) ( -598000 871715 )
        + LAYER TopMetal1 ( -662000 -871305 ) ( -658000 871715 )
        + LAYER TopMetal1 ( -722000 -871305 ) ( -718000 871715 )
        + LAYER TopMetal1 ( -782000 -871305 ) ( -778000 871715 )
        + LAYER TopMetal1 ( -842000 -871715 ) ( -838000 871715 )
        + LAYER TopMetal1 ( -902000 -871305 ) ( -898000 871715 )
        + LAYER TopMetal1 ( -962000 -871305 ) ( -958000 871715 )
        + LAYER TopMetal1 ( -1022000 -871305 ) ( -1018000 871715 )
        + LAYER TopMetal1 ( -1082000 -871305 ) ( -1078000 871715 )
        + LAYER TopMetal1 ( -1142000 -871305 ) ( -1138000 871715 )
        + LAYER TopMetal1 ( -1202000 -871305 ) ( -1198000 871715 )
        + LAYER TopMetal1 ( -1262000 -871305 ) ( -1258000 871715 )
        + LAYER TopMetal1 ( -1442000 -871305 ) ( -1438000 871715 )
        + LAYER TopMetal1 ( -1502000 -871305 ) ( -1498000 871715 )
        + LAYER TopMetal1 ( -1562000 -871305 ) ( -1558000 871715 )
        + LAYER TopMetal1 ( -1622000 -871715 ) ( -1618000 871715 )
        + LAYER TopMetal1 ( -1682000 -871715 ) ( -1678000 871715 )
        + LAYER TopMetal1 ( -1742000 -871715 ) ( -1738000 871715 )
        + LAYER TopMetal1 ( -1802000 -871715 ) ( -1798000 871715 )
        + LAYER TopMetal1 ( -1862000 -871715 ) ( -1858000 871715 )
        + LAYER TopMetal1 ( -1922000 -871715 ) ( -1918000 871715 )
        + LAYER TopMetal1 ( -1982000 -871715 ) ( -1978000 871715 )
        + LAYER TopMetal1 ( -2042000 -871715 ) ( -2038000 871715 )
        + LAYER TopMetal1 ( -2102000 -871715 ) ( -2098000 871715 )
        + LAYER TopMetal1 ( -2162000 -871715 ) ( -2158000 871715 )
        + LAYER TopMetal1 ( -2222000 -871715 ) ( -2218000 871715 )
        + LAYER TopMetal1 ( -2282000 -871715 ) ( -2278000 871715 )
        + LAYER TopMetal1 ( -2342000 -871715 ) ( -2338000 871715 )
        + LAYER TopMetal1 ( -2402000 -871715 ) ( -2398000 871715 )
        + LAYER TopMetal1 ( -2462000 -871715 ) ( -2458000 871715 )
        + LAYER TopMetal1 ( -2522000 -871715 ) ( -2518000 871715 )
        + LAYER TopMetal1 ( -2582000 -871715 ) ( -2578000 871715 )
        + LAYER TopMetal1 ( -2642000 -871715 ) ( -2638000 871715 )
        + LAYER TopMetal1 ( -2702000 -871715 ) ( -2698000 871715 )
        + LAYER TopMetal1 ( -397690 -871305 ) ( -383690 871715 )
        + LAYER TopMetal1 ( -1334010 -871305 ) ( -1320010 871715 )
        + LAYER TopMetal1 ( -2270330 -871715 ) ( -2256330 871715 )
        + FIXED ( 2749990 878645 ) N ;
    - cfg_in_data[0] + NET cfg_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 547680 360 ) N ;
    - cfg_in_data[1] + NET cfg_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 550080 360 ) N ;
    - cfg_in_data[2] + NET cfg_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 552480 360 ) N ;
    - cfg_in_data[3] + NET cfg_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 554880 360 ) N ;
    - cfg_in_data[4] + NET cfg_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 557280 360 ) N ;
    - cfg_in_data[5] + NET cfg_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 559680 360 ) N ;
    - cfg_in_data[6] + NET cfg_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 562080 360 ) N ;
    - cfg_in_data[7] + NET cfg_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 564480 360 ) N ;
    - cfg_in_ready + NET cfg_in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 545280 360 ) N ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 542880 360 ) N ;
    - cfg_out_data[0] + NET cfg_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 571680 360 ) N ;
    - cfg_out_data[1] + NET cfg_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 574080 360 ) N ;
    - cfg_out_data[2] + NET cfg_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 576480 360 ) N ;
    - cfg_out_data[3] + NET cfg_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 578880 360 ) N ;
    - cfg_out_data[4] + NET cfg_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 581280 360 ) N ;
    - cfg_out_data[5] + NET cfg_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 583680 360 ) N ;
    - cfg_out_data[6] + NET cfg_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 586080 360 ) N ;
    - cfg_out_data[7] + NET cfg_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 588480 360 ) N ;
    - cfg_out_ready + NET cfg_out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 569280 360 ) N ;
    - cfg_out_valid + NET cfg_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 566880 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1902240 360 ) N ;
    - eq_freeze[0] + NET eq_freeze[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 895440 ) N ;
    - eq_freeze[1] + NET eq_freeze[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 897960 ) N ;
    - eq_freeze[2] + NET eq_freeze[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 900480 ) N ;
    - eq_freeze[3] + NET eq_freeze[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 903000 ) N ;
    - eq_freeze[4] + NET eq_freeze[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 905520 ) N ;
    - eq_freeze[5] + NET eq_freeze[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 908040 ) N ;
    - eq_freeze[6] + NET eq_freeze[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 910560 ) N ;
    - eq_freeze[7] + NET eq_freeze[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 913080 ) N ;
    - eq_res_data[0] + NET eq_res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 855120 ) N ;
    - eq_res_data[10] + NET eq_res_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 880320 ) N ;
    - eq_res_data[11] + NET eq_res_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 882840 ) N ;
    - eq_res_data[12] + NET eq_res_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 885360 ) N ;
    - eq_res_data[13] + NET eq_res_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 887880 ) N ;
    - eq_res_data[14] + NET eq_res_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 890400 ) N ;
    - eq_res_data[15] + NET eq_res_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 892920 ) N ;
    - eq_res_data[1] + NET eq_res_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 857640 ) N ;
    - eq_res_data[2] + NET eq_res_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 860160 ) N ;
    - eq_res_data[3] + NET eq_res_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 862680 ) N ;
    - eq_res_data[4] + NET eq_res_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 865200 ) N ;
    - eq_res_data[5] + NET eq_res_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 867720 ) N ;
    - eq_res_data[6] + NET eq_res_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 870240 ) N ;
    - eq_res_data[7] + NET eq_res_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 872760 ) N ;
    - eq_res_data[8] + NET eq_res_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 875280 ) N ;
    - eq_res_data[9] + NET eq_res_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 877800 ) N ;
    - eq_res_port[0] + NET eq_res_port[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 847560 ) N ;
    - eq_res_port[1] + NET eq_res_port[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 850080 ) N ;
    - eq_res_port[2] + NET eq_res_port[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 852600 ) N ;
    - eq_res_valid + NET eq_res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2808600 845040 ) N ;
    - fe_rx_port[0] + NET fe_rx_port[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 848820 ) N ;
    - fe_rx_port[1] + NET fe_rx_port[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 851340 ) N ;
    - fe_rx_port[2] + NET fe_rx_port[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 853860 ) N ;
    - fe_rx_sample[0] + NET fe_rx_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 856380 ) N ;
    - fe_rx_sample[10] + NET fe_rx_sample[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 881580 ) N ;
    - fe_rx_sample[11] + NET fe_rx_sample[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 884100 ) N ;
    - fe_rx_sample[12] + NET fe_rx_sample[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 886620 ) N ;
    - fe_rx_sample[13] + NET fe_rx_sample[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 889140 ) N ;
    - fe_rx_sample[1] + NET fe_rx_sample[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 858900 ) N ;
    - fe_rx_sample[2] + NET fe_rx_sample[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 861420 ) N ;
    - fe_rx_sample[3] + NET fe_rx_sample[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 863940 ) N ;
    - fe_rx_sample[4] + NET fe_rx_sample[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 866460 ) N ;
    - fe_rx_sample[5] + NET fe_rx_sample[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 868980 ) N ;
    - fe_rx_sample[6] + NET fe_rx_sample[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 871500 ) N ;
    - fe_rx_sample[7] + NET fe_rx_sample[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 874020 ) N ;
    - fe_rx_sample[8] + NET fe_rx_sample[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 876540 ) N ;
    - fe_rx_sample[9] + NET fe_rx_sample[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 879060 ) N ;
    - fe_rx_valid + NET fe_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 846300 ) N ;
    - fe_tx_port[0] + NET fe_tx_port[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 894180 ) N ;
    - fe_tx_port[1] + NET fe_tx_port[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 896700 ) N ;
    - fe_tx_port[2] + NET fe_tx_port[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 899220 ) N ;
    - fe_tx_symbol[0] + NET fe_tx_symbol[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 901740 ) N ;
    - fe_tx_symbol[1] + NET fe_tx_symbol[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 904260 ) N ;
    - fe_tx_symbol[2] + NET fe_tx_symbol[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 906780 ) N ;
    - fe_tx_symbol[3] + NET fe_tx_symbol[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 909300 ) N ;
    - fe_tx_symbol[4] + NET fe_tx_symbol[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 911820 ) N ;
    - fe_tx_valid + NET fe_tx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 891660 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1911840 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 610080 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 614880 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 617280 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 619680 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 622080 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 624480 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 626880 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 629280 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 631680 360 ) N ;
    - scan_out[0] + NET u_core.g_channel\[0\].u_channel.g_lane\[2\].u_lane.g_hold\[6\].stage\[3\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 634080 360 ) N ;
    - scan_out[1] + NET u_core.g_channel\[0\].u_channel.g_lane\[2\].u_lane.g_hold\[7\].stage\[9\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 636480 360 ) N ;
    - scan_out[2] + NET u_core.g_channel\[0\].u_channel.g_lane\[0\].u_lane.g_hold\[11\].stage\[11\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 638880 360 ) N ;
    - scan_out[3] + NET u_core.g_channel\[0\].u_channel.g_lane\[0\].u_lane.g_hold\[12\].stage\[15\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 641280 360 ) N ;
    - scan_out[4] + NET u_core.g_channel\[0\].u_channel.g_lane\[0\].u_lane.g_hold\[15\].stage\[18\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 643680 360 ) N ;
    - scan_out[5] + NET u_core.g_channel\[0\].u_channel.g_lane\[2\].u_lane.g_hold\[13\].stage\[5\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 646080 360 ) N ;
    - scan_out[6] + NET u_core.g_channel\[0\].u_channel.g_lane\[2\].u_lane.b_address\[3\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 648480 360 ) N ;
    - scan_out[7] + NET u_core.g_channel\[1\].u_channel.g_lane\[2\].u_lane.g_hold\[12\].stage\[27\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 650880 360 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 590880 360 ) N ;
    - tdr_capture + NET tdr_capture + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 595680 360 ) N ;
    - tdr_sel + NET tdr_sel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 598080 360 ) N ;
    - tdr_shift + NET tdr_shift + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 600480 360 ) N ;
    - tdr_tdi + NET tdr_tdi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 602880 360 ) N ;
    - tdr_tdo + NET tdr_tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 605280 360 ) N ;
    - tdr_update + NET tdr_update + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 607680 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 612480 360 ) N ;
    - trst_n + NET trst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 593280 360 ) N ;
END PINS
BLOCKAGES 16 ;
    - PLACEMENT RECT ( 9600 726650 ) ( 712430 746650 ) ;
    - PLACEMENT RECT ( 9600 1008160 ) ( 712430 1028160 ) ;
    - PLACEMENT RECT ( 1184160 144530 ) ( 1886990 164530 ) ;
    - PLACEMENT RECT ( 1184160 422260 ) ( 1886990 442260 ) ;
    - PLACEMENT RECT ( 1184160 579230 ) ( 2630030 589680 ) ;
    - PLACEMENT RECT ( 1184160 726650 ) ( 1886990 746650 ) ;
    - PLACEMENT RECT ( 1184160 1008160 ) ( 1886990 1028160 ) ;
    - PLACEMENT RECT ( 1184160 1165130 ) ( 2630030 1175580 ) ;
    - PLACEMENT RECT ( 1184160 1312550 ) ( 1886990 1332550 ) ;
    - PLACEMENT RECT ( 1184160 1590280 ) ( 1886990 1610280 ) ;
    - PLACEMENT RECT ( 1927200 144530 ) ( 2630030 164530 ) ;
    - PLACEMENT RECT ( 1927200 422260 ) ( 2630030 442260 ) ;
    - PLACEMENT RECT ( 1927200 726650 ) ( 2630030 746650 ) ;
    - PLACEMENT RECT ( 1927200 1008160 ) ( 2630030 1028160 ) ;
    - PLACEMENT RECT ( 1927200 1312550 ) ( 2630030 1332550 ) ;
    - PLACEMENT RECT ( 1927200 1590280 ) ( 2630030 1610280 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
