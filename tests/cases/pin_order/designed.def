# Cut from the pin stage of run r16, the designed order, by: sed -n '1,/^DIEAREA/p;/^PINS/,/^END PINS/p' 3_pins.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isonzo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2416380 1520480 ) ;
PINS 133 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1572050 485 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1567450 485 ) N ;
    - fe_freq_load + NET fe_freq_load + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1480050 485 ) N ;
    - fe_freq_word[0] + NET fe_freq_word[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1484650 485 ) N ;
    - fe_freq_word[10] + NET fe_freq_word[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1530650 485 ) N ;
    - fe_freq_word[11] + NET fe_freq_word[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1535250 485 ) N ;
    - fe_freq_word[12] + NET fe_freq_word[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1539850 485 ) N ;
    - fe_freq_word[13] + NET fe_freq_word[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1544450 485 ) N ;
    - fe_freq_word[14] + NET fe_freq_word[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1549050 485 ) N ;
    - fe_freq_word[15] + NET fe_freq_word[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1553650 485 ) N ;
    - fe_freq_word[1] + NET fe_freq_word[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1489250 485 ) N ;
    - fe_freq_word[2] + NET fe_freq_word[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1493850 485 ) N ;
    - fe_freq_word[3] + NET fe_freq_word[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1498450 485 ) N ;
    - fe_freq_word[4] + NET fe_freq_word[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1503050 485 ) N ;
    - fe_freq_word[5] + NET fe_freq_word[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1507650 485 ) N ;
    - fe_freq_word[6] + NET fe_freq_word[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1512250 485 ) N ;
    - fe_freq_word[7] + NET fe_freq_word[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1516850 485 ) N ;
    - fe_freq_word[8] + NET fe_freq_word[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1521450 485 ) N ;
    - fe_freq_word[9] + NET fe_freq_word[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1526050 485 ) N ;
    - fe_i[0] + NET fe_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1360450 485 ) N ;
    - fe_i[10] + NET fe_i[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1406450 485 ) N ;
    - fe_i[11] + NET fe_i[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1411050 485 ) N ;
    - fe_i[1] + NET fe_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1365050 485 ) N ;
    - fe_i[2] + NET fe_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1369650 485 ) N ;
    - fe_i[3] + NET fe_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1374250 485 ) N ;
    - fe_i[4] + NET fe_i[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1378850 485 ) N ;
    - fe_i[5] + NET fe_i[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1383450 485 ) N ;
    - fe_i[6] + NET fe_i[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1388050 485 ) N ;
    - fe_i[7] + NET fe_i[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1392650 485 ) N ;
    - fe_i[8] + NET fe_i[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1397250 485 ) N ;
    - fe_i[9] + NET fe_i[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1401850 485 ) N ;
    - fe_q[0] + NET fe_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1415650 485 ) N ;
    - fe_q[10] + NET fe_q[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1461650 485 ) N ;
    - fe_q[11] + NET fe_q[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1466250 485 ) N ;
    - fe_q[1] + NET fe_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1420250 485 ) N ;
    - fe_q[2] + NET fe_q[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1424850 485 ) N ;
    - fe_q[3] + NET fe_q[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1429450 485 ) N ;
    - fe_q[4] + NET fe_q[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1434050 485 ) N ;
    - fe_q[5] + NET fe_q[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1438650 485 ) N ;
    - fe_q[6] + NET fe_q[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1443250 485 ) N ;
    - fe_q[7] + NET fe_q[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1447850 485 ) N ;
    - fe_q[8] + NET fe_q[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1452450 485 ) N ;
    - fe_q[9] + NET fe_q[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1457050 485 ) N ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 485 )
        + FIXED ( 1355850 485 ) N ;
    - pkt_clk + NET pkt_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 458660 ) N ;
    - pkt_in_data[0] + NET pkt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 979540 ) N ;
    - pkt_in_data[10] + NET pkt_in_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1006740 ) N ;
    - pkt_in_data[11] + NET pkt_in_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1009460 ) N ;
    - pkt_in_data[12] + NET pkt_in_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1012180 ) N ;
    - pkt_in_data[13] + NET pkt_in_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1014900 ) N ;
    - pkt_in_data[14] + NET pkt_in_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1017620 ) N ;
    - pkt_in_data[15] + NET pkt_in_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1020340 ) N ;
    - pkt_in_data[16] + NET pkt_in_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1023060 ) N ;
    - pkt_in_data[17] + NET pkt_in_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1025780 ) N ;
    - pkt_in_data[18] + NET pkt_in_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1028500 ) N ;
    - pkt_in_data[19] + NET pkt_in_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1031220 ) N ;
    - pkt_in_data[1] + NET pkt_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 982260 ) N ;
    - pkt_in_data[20] + NET pkt_in_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1033940 ) N ;
    - pkt_in_data[21] + NET pkt_in_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1036660 ) N ;
    - pkt_in_data[22] + NET pkt_in_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1039380 ) N ;
    - pkt_in_data[23] + NET pkt_in_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1042100 ) N ;
    - pkt_in_data[24] + NET pkt_in_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1044820 ) N ;
    - pkt_in_data[25] + NET pkt_in_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1047540 ) N ;
    - pkt_in_data[26] + NET pkt_in_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1050260 ) N ;
    - pkt_in_data[27] + NET pkt_in_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1052980 ) N ;
    - pkt_in_data[28] + NET pkt_in_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1055700 ) N ;
    - pkt_in_data[29] + NET pkt_in_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1058420 ) N ;
    - pkt_in_data[2] + NET pkt_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 984980 ) N ;
    - pkt_in_data[30] + NET pkt_in_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1061140 ) N ;
    - pkt_in_data[31] + NET pkt_in_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1063860 ) N ;
    - pkt_in_data[3] + NET pkt_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 987700 ) N ;
    - pkt_in_data[4] + NET pkt_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 990420 ) N ;
    - pkt_in_data[5] + NET pkt_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 993140 ) N ;
    - pkt_in_data[6] + NET pkt_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 995860 ) N ;
    - pkt_in_data[7] + NET pkt_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 998580 ) N ;
    - pkt_in_data[8] + NET pkt_in_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1001300 ) N ;
    - pkt_in_data[9] + NET pkt_in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1004020 ) N ;
    - pkt_in_ready + NET pkt_in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1069300 ) N ;
    - pkt_in_valid + NET pkt_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 1066580 ) N ;
    - pkt_out_data[0] + NET pkt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 461380 ) N ;
    - pkt_out_data[10] + NET pkt_out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 488580 ) N ;
    - pkt_out_data[11] + NET pkt_out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 491300 ) N ;
    - pkt_out_data[12] + NET pkt_out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 494020 ) N ;
    - pkt_out_data[13] + NET pkt_out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 496740 ) N ;
    - pkt_out_data[14] + NET pkt_out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 499460 ) N ;
    - pkt_out_data[15] + NET pkt_out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 502180 ) N ;
    - pkt_out_data[16] + NET pkt_out_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 504900 ) N ;
    - pkt_out_data[17] + NET pkt_out_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 507620 ) N ;
    - pkt_out_data[18] + NET pkt_out_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 510340 ) N ;
    - pkt_out_data[19] + NET pkt_out_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 513060 ) N ;
    - pkt_out_data[1] + NET pkt_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 464100 ) N ;
    - pkt_out_data[20] + NET pkt_out_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 515780 ) N ;
    - pkt_out_data[21] + NET pkt_out_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 518500 ) N ;
    - pkt_out_data[22] + NET pkt_out_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 521220 ) N ;
    - pkt_out_data[23] + NET pkt_out_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 523940 ) N ;
    - pkt_out_data[24] + NET pkt_out_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 526660 ) N ;
    - pkt_out_data[25] + NET pkt_out_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 529380 ) N ;
    - pkt_out_data[26] + NET pkt_out_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 532100 ) N ;
    - pkt_out_data[27] + NET pkt_out_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 534820 ) N ;
    - pkt_out_data[28] + NET pkt_out_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 537540 ) N ;
    - pkt_out_data[29] + NET pkt_out_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 540260 ) N ;
    - pkt_out_data[2] + NET pkt_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 466820 ) N ;
    - pkt_out_data[30] + NET pkt_out_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 542980 ) N ;
    - pkt_out_data[31] + NET pkt_out_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 545700 ) N ;
    - pkt_out_data[3] + NET pkt_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 469540 ) N ;
    - pkt_out_data[4] + NET pkt_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 472260 ) N ;
    - pkt_out_data[5] + NET pkt_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 474980 ) N ;
    - pkt_out_data[6] + NET pkt_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 477700 ) N ;
    - pkt_out_data[7] + NET pkt_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 480420 ) N ;
    - pkt_out_data[8] + NET pkt_out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 483140 ) N ;
    - pkt_out_data[9] + NET pkt_out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 485860 ) N ;
    - pkt_out_ready + NET pkt_out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 551140 ) N ;
    - pkt_out_valid + NET pkt_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 548420 ) N ;
    - pkt_rst_n + NET pkt_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 485 150 )
        + FIXED ( 485 455940 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2395910 1520237 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2394990 1520237 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2394070 1520237 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2393150 1520237 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2392230 1520237 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2391310 1520237 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 22310 1520237 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 21390 1520237 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 20470 1520237 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1233950 1520237 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1239470 1520237 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1229350 1520237 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1237630 1520237 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1235790 1520237 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1233030 1520237 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1224750 1520237 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1227510 1520237 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 711390 1520237 ) N ;
    - ts_strobe + NET ts_strobe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2415980 1062500 ) N ;
END PINS
END DESIGN
