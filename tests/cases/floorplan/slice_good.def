VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125000 110000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 2314 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 109730 N DO 2314 BY 1 STEP 54 0 ;
COMPONENTS 147 ;
    - u_ray0 fakeram_256x128 + FIXED ( 0 17280 ) FN ;
    - u_ray1 fakeram_256x128 + FIXED ( 25360 17280 ) N ;
    - u_stack0 fakeram7_256x32 + FIXED ( 42080 68000 ) FN ;
    - u_stack1 fakeram7_256x32 + FIXED ( 42080 26000 ) FN ;
    - u_stack2 fakeram7_256x32 + FIXED ( 59080 68000 ) N ;
    - u_stack3 fakeram7_256x32 + FIXED ( 59080 26000 ) N ;
    - u_bins0 fakeregfile_128x64 + FIXED ( 67440 76400 ) FN ;
    - u_directory fakeregfile_64x64 + FIXED ( 67440 48400 ) FN ;
    - u_bins1 fakeregfile_128x64 + FIXED ( 84440 76400 ) N ;
    - u_logic_0 CASE_LOGIC + PLACED ( 95000 0 ) N ;
    - u_logic_1 CASE_LOGIC + PLACED ( 95000 2160 ) N ;
    - u_logic_2 CASE_LOGIC + PLACED ( 95000 4320 ) N ;
    - u_logic_3 CASE_LOGIC + PLACED ( 95000 6480 ) N ;
    - u_logic_4 CASE_LOGIC + PLACED ( 95000 8640 ) N ;
    - u_logic_5 CASE_LOGIC + PLACED ( 95000 10800 ) N ;
    - u_logic_6 CASE_LOGIC + PLACED ( 95000 12960 ) N ;
    - u_logic_7 CASE_LOGIC + PLACED ( 95000 15120 ) N ;
    - u_logic_8 CASE_LOGIC + PLACED ( 95000 17280 ) N ;
    - u_logic_9 CASE_LOGIC + PLACED ( 95000 19440 ) N ;
    - u_logic_10 CASE_LOGIC + PLACED ( 95000 21600 ) N ;
    - u_logic_11 CASE_LOGIC + PLACED ( 95000 23760 ) N ;
    - u_logic_12 CASE_LOGIC + PLACED ( 95000 25920 ) N ;
    - u_logic_13 CASE_LOGIC + PLACED ( 95000 28080 ) N ;
    - u_logic_14 CASE_LOGIC + PLACED ( 95000 30240 ) N ;
    - u_logic_15 CASE_LOGIC + PLACED ( 95000 32400 ) N ;
    - u_logic_16 CASE_LOGIC + PLACED ( 95000 34560 ) N ;
    - u_logic_17 CASE_LOGIC + PLACED ( 95000 36720 ) N ;
    - u_logic_18 CASE_LOGIC + PLACED ( 95000 38880 ) N ;
    - u_logic_19 CASE_LOGIC + PLACED ( 95000 41040 ) N ;
    - u_logic_20 CASE_LOGIC + PLACED ( 95000 43200 ) N ;
    - u_logic_21 CASE_LOGIC + PLACED ( 95000 45360 ) N ;
    - u_logic_22 CASE_LOGIC + PLACED ( 95000 47520 ) N ;
    - u_logic_23 CASE_LOGIC + PLACED ( 95000 49680 ) N ;
    - u_logic_24 CASE_LOGIC + PLACED ( 95000 51840 ) N ;
    - u_logic_25 CASE_LOGIC + PLACED ( 95000 54000 ) N ;
    - u_logic_26 CASE_LOGIC + PLACED ( 95000 56160 ) N ;
    - u_logic_27 CASE_LOGIC + PLACED ( 95000 58320 ) N ;
    - u_logic_28 CASE_LOGIC + PLACED ( 95000 60480 ) N ;
    - u_logic_29 CASE_LOGIC + PLACED ( 95000 62640 ) N ;
    - u_logic_30 CASE_LOGIC + PLACED ( 95000 64800 ) N ;
    - u_logic_31 CASE_LOGIC + PLACED ( 95000 66960 ) N ;
    - u_logic_32 CASE_LOGIC + PLACED ( 95000 69120 ) N ;
    - u_logic_33 CASE_LOGIC + PLACED ( 95000 71280 ) N ;
    - u_logic_34 CASE_LOGIC + PLACED ( 95000 73440 ) N ;
    - u_logic_35 CASE_LOGIC + PLACED ( 95000 75600 ) N ;
    - u_logic_36 CASE_LOGIC + PLACED ( 95000 77760 ) N ;
    - u_logic_37 CASE_LOGIC + PLACED ( 95000 79920 ) N ;
    - u_logic_38 CASE_LOGIC + PLACED ( 95000 82080 ) N ;
    - u_logic_39 CASE_LOGIC + PLACED ( 95000 84240 ) N ;
    - u_logic_40 CASE_LOGIC + PLACED ( 95000 86400 ) N ;
    - u_logic_41 CASE_LOGIC + PLACED ( 95000 88560 ) N ;
    - u_logic_42 CASE_LOGIC + PLACED ( 95000 90720 ) N ;
    - u_logic_43 CASE_LOGIC + PLACED ( 95000 92880 ) N ;
    - u_logic_44 CASE_LOGIC + PLACED ( 95000 95040 ) N ;
    - u_logic_45 CASE_LOGIC + PLACED ( 95000 97200 ) N ;
    - u_logic_46 CASE_LOGIC + PLACED ( 95000 99360 ) N ;
    - u_logic_47 CASE_LOGIC + PLACED ( 95000 101520 ) N ;
    - u_logic_48 CASE_LOGIC + PLACED ( 95000 103680 ) N ;
    - u_logic_49 CASE_LOGIC + PLACED ( 95000 105840 ) N ;
    - u_logic_50 CASE_LOGIC + PLACED ( 0 0 ) N ;
    - u_logic_51 CASE_LOGIC + PLACED ( 0 2160 ) N ;
    - u_logic_52 CASE_LOGIC + PLACED ( 0 4320 ) N ;
    - u_logic_53 CASE_LOGIC + PLACED ( 0 6480 ) N ;
    - u_logic_54 CASE_LOGIC + PLACED ( 0 8640 ) N ;
    - u_logic_55 CASE_LOGIC + PLACED ( 0 10800 ) N ;
    - u_logic_56 CASE_LOGIC + PLACED ( 20500 0 ) N ;
    - u_logic_57 CASE_LOGIC + PLACED ( 20500 2160 ) N ;
    - u_logic_58 CASE_LOGIC + PLACED ( 20500 4320 ) N ;
    - u_logic_59 CASE_LOGIC + PLACED ( 20500 6480 ) N ;
    - u_logic_60 CASE_LOGIC + PLACED ( 20500 8640 ) N ;
    - u_logic_61 CASE_LOGIC + PLACED ( 20500 10800 ) N ;
    - u_logic_62 CASE_LOGIC + PLACED ( 41000 0 ) N ;
    - u_logic_63 CASE_LOGIC + PLACED ( 41000 2160 ) N ;
    - u_logic_64 CASE_LOGIC + PLACED ( 41000 4320 ) N ;
    - u_logic_65 CASE_LOGIC + PLACED ( 41000 6480 ) N ;
    - u_logic_66 CASE_LOGIC + PLACED ( 41000 8640 ) N ;
    - u_logic_67 CASE_LOGIC + PLACED ( 41000 10800 ) N ;
    - u_logic_68 CASE_LOGIC + PLACED ( 61500 0 ) N ;
    - u_logic_69 CASE_LOGIC + PLACED ( 61500 2160 ) N ;
    - u_logic_70 CASE_LOGIC + PLACED ( 61500 4320 ) N ;
    - u_logic_71 CASE_LOGIC + PLACED ( 61500 6480 ) N ;
    - u_logic_72 CASE_LOGIC + PLACED ( 61500 8640 ) N ;
    - u_logic_73 CASE_LOGIC + PLACED ( 61500 10800 ) N ;
    - u_chain_0 SDFHx1_ASAP7_75t_R + PLACED ( 117000 1000 ) N ;
    - u_chain_1 SDFHx1_ASAP7_75t_R + PLACED ( 117000 1270 ) N ;
    - u_chain_2 SDFHx1_ASAP7_75t_R + PLACED ( 117000 1540 ) N ;
    - u_chain_3 SDFHx1_ASAP7_75t_R + PLACED ( 117000 1810 ) N ;
    - u_chain_4 SDFHx1_ASAP7_75t_R + PLACED ( 117000 2080 ) N ;
    - u_chain_5 SDFHx1_ASAP7_75t_R + PLACED ( 117000 2350 ) N ;
    - u_chain_6 SDFHx1_ASAP7_75t_R + PLACED ( 117000 2620 ) N ;
    - u_chain_7 SDFHx1_ASAP7_75t_R + PLACED ( 117000 2890 ) N ;
    - u_chain_8 SDFHx1_ASAP7_75t_R + PLACED ( 117000 3160 ) N ;
    - u_chain_9 SDFHx1_ASAP7_75t_R + PLACED ( 117000 3430 ) N ;
    - u_chain_10 SDFHx1_ASAP7_75t_R + PLACED ( 117000 3700 ) N ;
    - u_chain_11 SDFHx1_ASAP7_75t_R + PLACED ( 117000 3970 ) N ;
    - u_chain_12 SDFHx1_ASAP7_75t_R + PLACED ( 117000 4240 ) N ;
    - u_chain_13 SDFHx1_ASAP7_75t_R + PLACED ( 117000 4510 ) N ;
    - u_chain_14 SDFHx1_ASAP7_75t_R + PLACED ( 117000 4780 ) N ;
    - u_chain_15 SDFHx1_ASAP7_75t_R + PLACED ( 117000 5050 ) N ;
    - u_chain_16 SDFHx1_ASAP7_75t_R + PLACED ( 117000 5320 ) N ;
    - u_chain_17 SDFHx1_ASAP7_75t_R + PLACED ( 117000 5590 ) N ;
    - u_chain_18 SDFHx1_ASAP7_75t_R + PLACED ( 117000 5860 ) N ;
    - u_chain_19 SDFHx1_ASAP7_75t_R + PLACED ( 117000 6130 ) N ;
    - u_chain_20 SDFHx1_ASAP7_75t_R + PLACED ( 117000 6400 ) N ;
    - u_chain_21 SDFHx1_ASAP7_75t_R + PLACED ( 117000 6670 ) N ;
    - u_chain_22 SDFHx1_ASAP7_75t_R + PLACED ( 117000 6940 ) N ;
    - u_chain_23 SDFHx1_ASAP7_75t_R + PLACED ( 117000 7210 ) N ;
    - u_chain_24 SDFHx1_ASAP7_75t_R + PLACED ( 117000 7480 ) N ;
    - u_chain_25 SDFHx1_ASAP7_75t_R + PLACED ( 117000 7750 ) N ;
    - u_chain_26 SDFHx1_ASAP7_75t_R + PLACED ( 117000 8020 ) N ;
    - u_chain_27 SDFHx1_ASAP7_75t_R + PLACED ( 117000 8290 ) N ;
    - u_chain_28 SDFHx1_ASAP7_75t_R + PLACED ( 117000 8560 ) N ;
    - u_chain_29 SDFHx1_ASAP7_75t_R + PLACED ( 117000 8830 ) N ;
    - u_chain_30 SDFHx1_ASAP7_75t_R + PLACED ( 117000 9100 ) N ;
    - u_chain_31 SDFHx1_ASAP7_75t_R + PLACED ( 117000 9370 ) N ;
    - u_chain_32 SDFHx1_ASAP7_75t_R + PLACED ( 117000 9640 ) N ;
    - u_chain_33 SDFHx1_ASAP7_75t_R + PLACED ( 117000 9910 ) N ;
    - u_chain_34 SDFHx1_ASAP7_75t_R + PLACED ( 117000 10180 ) N ;
    - u_chain_35 SDFHx1_ASAP7_75t_R + PLACED ( 117000 10450 ) N ;
    - u_chain_36 SDFHx1_ASAP7_75t_R + PLACED ( 117000 10720 ) N ;
    - u_chain_37 SDFHx1_ASAP7_75t_R + PLACED ( 117000 10990 ) N ;
    - u_chain_38 SDFHx1_ASAP7_75t_R + PLACED ( 117000 11260 ) N ;
    - u_chain_39 SDFHx1_ASAP7_75t_R + PLACED ( 117000 11530 ) N ;
    - u_chain_40 SDFHx1_ASAP7_75t_R + PLACED ( 117000 11800 ) N ;
    - u_chain_41 SDFHx1_ASAP7_75t_R + PLACED ( 117000 12070 ) N ;
    - u_chain_42 SDFHx1_ASAP7_75t_R + PLACED ( 117000 12340 ) N ;
    - u_chain_43 SDFHx1_ASAP7_75t_R + PLACED ( 117000 12610 ) N ;
    - u_chain_44 SDFHx1_ASAP7_75t_R + PLACED ( 117000 12880 ) N ;
    - u_chain_45 SDFHx1_ASAP7_75t_R + PLACED ( 117000 13150 ) N ;
    - u_chain_46 SDFHx1_ASAP7_75t_R + PLACED ( 117000 13420 ) N ;
    - u_chain_47 SDFHx1_ASAP7_75t_R + PLACED ( 117000 13690 ) N ;
    - u_chain_48 SDFHx1_ASAP7_75t_R + PLACED ( 117000 13960 ) N ;
    - u_chain_49 SDFHx1_ASAP7_75t_R + PLACED ( 117000 14230 ) N ;
    - u_chain_50 SDFHx1_ASAP7_75t_R + PLACED ( 117000 14500 ) N ;
    - u_chain_51 SDFHx1_ASAP7_75t_R + PLACED ( 117000 14770 ) N ;
    - u_chain_52 SDFHx1_ASAP7_75t_R + PLACED ( 117000 15040 ) N ;
    - u_chain_53 SDFHx1_ASAP7_75t_R + PLACED ( 117000 15310 ) N ;
    - u_chain_54 SDFHx1_ASAP7_75t_R + PLACED ( 117000 15580 ) N ;
    - u_chain_55 SDFHx1_ASAP7_75t_R + PLACED ( 117000 15850 ) N ;
    - u_chain_56 SDFHx1_ASAP7_75t_R + PLACED ( 117000 16120 ) N ;
    - u_chain_57 SDFHx1_ASAP7_75t_R + PLACED ( 117000 16390 ) N ;
    - u_chain_58 SDFHx1_ASAP7_75t_R + PLACED ( 117000 16660 ) N ;
    - u_chain_59 SDFHx1_ASAP7_75t_R + PLACED ( 117000 16930 ) N ;
    - u_chain_60 SDFHx1_ASAP7_75t_R + PLACED ( 117000 17200 ) N ;
    - u_chain_61 SDFHx1_ASAP7_75t_R + PLACED ( 117000 17470 ) N ;
    - u_chain_62 SDFHx1_ASAP7_75t_R + PLACED ( 117000 17740 ) N ;
    - u_chain_63 SDFHx1_ASAP7_75t_R + PLACED ( 117000 18010 ) N ;
END COMPONENTS
PINS 68 ;
    - bnd_valid + NET bnd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 48 )
        + PLACED ( 10000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 48 )
        + PLACED ( 30000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 100000 ) W ;
    - arr_valid + NET arr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 98000 ) W ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 90000 ) W ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 89000 ) W ;
    - scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 88000 ) W ;
    - scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 87000 ) W ;
    - scan_in\[2\] + NET scan_in\[2\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 86000 ) W ;
    - scan_out\[2\] + NET scan_out\[2\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 85000 ) W ;
    - scan_in\[3\] + NET scan_in\[3\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 84000 ) W ;
    - scan_out\[3\] + NET scan_out\[3\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 83000 ) W ;
    - scan_in\[4\] + NET scan_in\[4\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 82000 ) W ;
    - scan_out\[4\] + NET scan_out\[4\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 81000 ) W ;
    - scan_in\[5\] + NET scan_in\[5\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 80000 ) W ;
    - scan_out\[5\] + NET scan_out\[5\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 79000 ) W ;
    - scan_in\[6\] + NET scan_in\[6\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 78000 ) W ;
    - scan_out\[6\] + NET scan_out\[6\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 77000 ) W ;
    - scan_in\[7\] + NET scan_in\[7\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 76000 ) W ;
    - scan_out\[7\] + NET scan_out\[7\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 75000 ) W ;
    - scan_in\[8\] + NET scan_in\[8\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 74000 ) W ;
    - scan_out\[8\] + NET scan_out\[8\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 73000 ) W ;
    - scan_in\[9\] + NET scan_in\[9\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 72000 ) W ;
    - scan_out\[9\] + NET scan_out\[9\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 71000 ) W ;
    - scan_in\[10\] + NET scan_in\[10\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 70000 ) W ;
    - scan_out\[10\] + NET scan_out\[10\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 69000 ) W ;
    - scan_in\[11\] + NET scan_in\[11\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 68000 ) W ;
    - scan_out\[11\] + NET scan_out\[11\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 67000 ) W ;
    - scan_in\[12\] + NET scan_in\[12\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 66000 ) W ;
    - scan_out\[12\] + NET scan_out\[12\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 65000 ) W ;
    - scan_in\[13\] + NET scan_in\[13\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 64000 ) W ;
    - scan_out\[13\] + NET scan_out\[13\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 63000 ) W ;
    - scan_in\[14\] + NET scan_in\[14\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 62000 ) W ;
    - scan_out\[14\] + NET scan_out\[14\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 61000 ) W ;
    - scan_in\[15\] + NET scan_in\[15\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 60000 ) W ;
    - scan_out\[15\] + NET scan_out\[15\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 59000 ) W ;
    - scan_in\[16\] + NET scan_in\[16\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 58000 ) W ;
    - scan_out\[16\] + NET scan_out\[16\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 57000 ) W ;
    - scan_in\[17\] + NET scan_in\[17\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 56000 ) W ;
    - scan_out\[17\] + NET scan_out\[17\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 55000 ) W ;
    - scan_in\[18\] + NET scan_in\[18\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 54000 ) W ;
    - scan_out\[18\] + NET scan_out\[18\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 53000 ) W ;
    - scan_in\[19\] + NET scan_in\[19\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 52000 ) W ;
    - scan_out\[19\] + NET scan_out\[19\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 51000 ) W ;
    - scan_in\[20\] + NET scan_in\[20\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 50000 ) W ;
    - scan_out\[20\] + NET scan_out\[20\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 49000 ) W ;
    - scan_in\[21\] + NET scan_in\[21\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 48000 ) W ;
    - scan_out\[21\] + NET scan_out\[21\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 47000 ) W ;
    - scan_in\[22\] + NET scan_in\[22\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 46000 ) W ;
    - scan_out\[22\] + NET scan_out\[22\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 45000 ) W ;
    - scan_in\[23\] + NET scan_in\[23\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 44000 ) W ;
    - scan_out\[23\] + NET scan_out\[23\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 43000 ) W ;
    - scan_in\[24\] + NET scan_in\[24\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 42000 ) W ;
    - scan_out\[24\] + NET scan_out\[24\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 41000 ) W ;
    - scan_in\[25\] + NET scan_in\[25\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 40000 ) W ;
    - scan_out\[25\] + NET scan_out\[25\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 39000 ) W ;
    - scan_in\[26\] + NET scan_in\[26\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 38000 ) W ;
    - scan_out\[26\] + NET scan_out\[26\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 37000 ) W ;
    - scan_in\[27\] + NET scan_in\[27\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 36000 ) W ;
    - scan_out\[27\] + NET scan_out\[27\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 35000 ) W ;
    - scan_in\[28\] + NET scan_in\[28\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 34000 ) W ;
    - scan_out\[28\] + NET scan_out\[28\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 33000 ) W ;
    - scan_in\[29\] + NET scan_in\[29\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 32000 ) W ;
    - scan_out\[29\] + NET scan_out\[29\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 31000 ) W ;
    - scan_in\[30\] + NET scan_in\[30\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 30000 ) W ;
    - scan_out\[30\] + NET scan_out\[30\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 29000 ) W ;
    - scan_in\[31\] + NET scan_in\[31\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 28000 ) W ;
    - scan_out\[31\] + NET scan_out\[31\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -24 0 ) ( 24 48 )
        + PLACED ( 125000 27000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 100 ( 0 1000 ) ( 125000 * )
      NEW M2 100 ( 0 2000 ) ( 125000 * )
      NEW M5 100 ( 0 3000 ) ( 125000 * )
      NEW M6 100 ( 0 4000 ) ( 125000 * ) ;
END SPECIALNETS
NETS 96 ;
    - chain_0 ( PIN scan_in\[0\] ) ( u_chain_0 SI ) + USE SIGNAL ;
    - chain_1 ( u_chain_0 QN ) ( u_chain_1 SI ) + USE SIGNAL ;
    - chain_end_0 ( u_chain_1 QN ) ( PIN scan_out\[0\] ) + USE SIGNAL ;
    - chain_2 ( PIN scan_in\[1\] ) ( u_chain_2 SI ) + USE SIGNAL ;
    - chain_3 ( u_chain_2 QN ) ( u_chain_3 SI ) + USE SIGNAL ;
    - chain_end_1 ( u_chain_3 QN ) ( PIN scan_out\[1\] ) + USE SIGNAL ;
    - chain_4 ( PIN scan_in\[2\] ) ( u_chain_4 SI ) + USE SIGNAL ;
    - chain_5 ( u_chain_4 QN ) ( u_chain_5 SI ) + USE SIGNAL ;
    - chain_end_2 ( u_chain_5 QN ) ( PIN scan_out\[2\] ) + USE SIGNAL ;
    - chain_6 ( PIN scan_in\[3\] ) ( u_chain_6 SI ) + USE SIGNAL ;
    - chain_7 ( u_chain_6 QN ) ( u_chain_7 SI ) + USE SIGNAL ;
    - chain_end_3 ( u_chain_7 QN ) ( PIN scan_out\[3\] ) + USE SIGNAL ;
    - chain_8 ( PIN scan_in\[4\] ) ( u_chain_8 SI ) + USE SIGNAL ;
    - chain_9 ( u_chain_8 QN ) ( u_chain_9 SI ) + USE SIGNAL ;
    - chain_end_4 ( u_chain_9 QN ) ( PIN scan_out\[4\] ) + USE SIGNAL ;
    - chain_10 ( PIN scan_in\[5\] ) ( u_chain_10 SI ) + USE SIGNAL ;
    - chain_11 ( u_chain_10 QN ) ( u_chain_11 SI ) + USE SIGNAL ;
    - chain_end_5 ( u_chain_11 QN ) ( PIN scan_out\[5\] ) + USE SIGNAL ;
    - chain_12 ( PIN scan_in\[6\] ) ( u_chain_12 SI ) + USE SIGNAL ;
    - chain_13 ( u_chain_12 QN ) ( u_chain_13 SI ) + USE SIGNAL ;
    - chain_end_6 ( u_chain_13 QN ) ( PIN scan_out\[6\] ) + USE SIGNAL ;
    - chain_14 ( PIN scan_in\[7\] ) ( u_chain_14 SI ) + USE SIGNAL ;
    - chain_15 ( u_chain_14 QN ) ( u_chain_15 SI ) + USE SIGNAL ;
    - chain_end_7 ( u_chain_15 QN ) ( PIN scan_out\[7\] ) + USE SIGNAL ;
    - chain_16 ( PIN scan_in\[8\] ) ( u_chain_16 SI ) + USE SIGNAL ;
    - chain_17 ( u_chain_16 QN ) ( u_chain_17 SI ) + USE SIGNAL ;
    - chain_end_8 ( u_chain_17 QN ) ( PIN scan_out\[8\] ) + USE SIGNAL ;
    - chain_18 ( PIN scan_in\[9\] ) ( u_chain_18 SI ) + USE SIGNAL ;
    - chain_19 ( u_chain_18 QN ) ( u_chain_19 SI ) + USE SIGNAL ;
    - chain_end_9 ( u_chain_19 QN ) ( PIN scan_out\[9\] ) + USE SIGNAL ;
    - chain_20 ( PIN scan_in\[10\] ) ( u_chain_20 SI ) + USE SIGNAL ;
    - chain_21 ( u_chain_20 QN ) ( u_chain_21 SI ) + USE SIGNAL ;
    - chain_end_10 ( u_chain_21 QN ) ( PIN scan_out\[10\] ) + USE SIGNAL ;
    - chain_22 ( PIN scan_in\[11\] ) ( u_chain_22 SI ) + USE SIGNAL ;
    - chain_23 ( u_chain_22 QN ) ( u_chain_23 SI ) + USE SIGNAL ;
    - chain_end_11 ( u_chain_23 QN ) ( PIN scan_out\[11\] ) + USE SIGNAL ;
    - chain_24 ( PIN scan_in\[12\] ) ( u_chain_24 SI ) + USE SIGNAL ;
    - chain_25 ( u_chain_24 QN ) ( u_chain_25 SI ) + USE SIGNAL ;
    - chain_end_12 ( u_chain_25 QN ) ( PIN scan_out\[12\] ) + USE SIGNAL ;
    - chain_26 ( PIN scan_in\[13\] ) ( u_chain_26 SI ) + USE SIGNAL ;
    - chain_27 ( u_chain_26 QN ) ( u_chain_27 SI ) + USE SIGNAL ;
    - chain_end_13 ( u_chain_27 QN ) ( PIN scan_out\[13\] ) + USE SIGNAL ;
    - chain_28 ( PIN scan_in\[14\] ) ( u_chain_28 SI ) + USE SIGNAL ;
    - chain_29 ( u_chain_28 QN ) ( u_chain_29 SI ) + USE SIGNAL ;
    - chain_end_14 ( u_chain_29 QN ) ( PIN scan_out\[14\] ) + USE SIGNAL ;
    - chain_30 ( PIN scan_in\[15\] ) ( u_chain_30 SI ) + USE SIGNAL ;
    - chain_31 ( u_chain_30 QN ) ( u_chain_31 SI ) + USE SIGNAL ;
    - chain_end_15 ( u_chain_31 QN ) ( PIN scan_out\[15\] ) + USE SIGNAL ;
    - chain_32 ( PIN scan_in\[16\] ) ( u_chain_32 SI ) + USE SIGNAL ;
    - chain_33 ( u_chain_32 QN ) ( u_chain_33 SI ) + USE SIGNAL ;
    - chain_end_16 ( u_chain_33 QN ) ( PIN scan_out\[16\] ) + USE SIGNAL ;
    - chain_34 ( PIN scan_in\[17\] ) ( u_chain_34 SI ) + USE SIGNAL ;
    - chain_35 ( u_chain_34 QN ) ( u_chain_35 SI ) + USE SIGNAL ;
    - chain_end_17 ( u_chain_35 QN ) ( PIN scan_out\[17\] ) + USE SIGNAL ;
    - chain_36 ( PIN scan_in\[18\] ) ( u_chain_36 SI ) + USE SIGNAL ;
    - chain_37 ( u_chain_36 QN ) ( u_chain_37 SI ) + USE SIGNAL ;
    - chain_end_18 ( u_chain_37 QN ) ( PIN scan_out\[18\] ) + USE SIGNAL ;
    - chain_38 ( PIN scan_in\[19\] ) ( u_chain_38 SI ) + USE SIGNAL ;
    - chain_39 ( u_chain_38 QN ) ( u_chain_39 SI ) + USE SIGNAL ;
    - chain_end_19 ( u_chain_39 QN ) ( PIN scan_out\[19\] ) + USE SIGNAL ;
    - chain_40 ( PIN scan_in\[20\] ) ( u_chain_40 SI ) + USE SIGNAL ;
    - chain_41 ( u_chain_40 QN ) ( u_chain_41 SI ) + USE SIGNAL ;
    - chain_end_20 ( u_chain_41 QN ) ( PIN scan_out\[20\] ) + USE SIGNAL ;
    - chain_42 ( PIN scan_in\[21\] ) ( u_chain_42 SI ) + USE SIGNAL ;
    - chain_43 ( u_chain_42 QN ) ( u_chain_43 SI ) + USE SIGNAL ;
    - chain_end_21 ( u_chain_43 QN ) ( PIN scan_out\[21\] ) + USE SIGNAL ;
    - chain_44 ( PIN scan_in\[22\] ) ( u_chain_44 SI ) + USE SIGNAL ;
    - chain_45 ( u_chain_44 QN ) ( u_chain_45 SI ) + USE SIGNAL ;
    - chain_end_22 ( u_chain_45 QN ) ( PIN scan_out\[22\] ) + USE SIGNAL ;
    - chain_46 ( PIN scan_in\[23\] ) ( u_chain_46 SI ) + USE SIGNAL ;
    - chain_47 ( u_chain_46 QN ) ( u_chain_47 SI ) + USE SIGNAL ;
    - chain_end_23 ( u_chain_47 QN ) ( PIN scan_out\[23\] ) + USE SIGNAL ;
    - chain_48 ( PIN scan_in\[24\] ) ( u_chain_48 SI ) + USE SIGNAL ;
    - chain_49 ( u_chain_48 QN ) ( u_chain_49 SI ) + USE SIGNAL ;
    - chain_end_24 ( u_chain_49 QN ) ( PIN scan_out\[24\] ) + USE SIGNAL ;
    - chain_50 ( PIN scan_in\[25\] ) ( u_chain_50 SI ) + USE SIGNAL ;
    - chain_51 ( u_chain_50 QN ) ( u_chain_51 SI ) + USE SIGNAL ;
    - chain_end_25 ( u_chain_51 QN ) ( PIN scan_out\[25\] ) + USE SIGNAL ;
    - chain_52 ( PIN scan_in\[26\] ) ( u_chain_52 SI ) + USE SIGNAL ;
    - chain_53 ( u_chain_52 QN ) ( u_chain_53 SI ) + USE SIGNAL ;
    - chain_end_26 ( u_chain_53 QN ) ( PIN scan_out\[26\] ) + USE SIGNAL ;
    - chain_54 ( PIN scan_in\[27\] ) ( u_chain_54 SI ) + USE SIGNAL ;
    - chain_55 ( u_chain_54 QN ) ( u_chain_55 SI ) + USE SIGNAL ;
    - chain_end_27 ( u_chain_55 QN ) ( PIN scan_out\[27\] ) + USE SIGNAL ;
    - chain_56 ( PIN scan_in\[28\] ) ( u_chain_56 SI ) + USE SIGNAL ;
    - chain_57 ( u_chain_56 QN ) ( u_chain_57 SI ) + USE SIGNAL ;
    - chain_end_28 ( u_chain_57 QN ) ( PIN scan_out\[28\] ) + USE SIGNAL ;
    - chain_58 ( PIN scan_in\[29\] ) ( u_chain_58 SI ) + USE SIGNAL ;
    - chain_59 ( u_chain_58 QN ) ( u_chain_59 SI ) + USE SIGNAL ;
    - chain_end_29 ( u_chain_59 QN ) ( PIN scan_out\[29\] ) + USE SIGNAL ;
    - chain_60 ( PIN scan_in\[30\] ) ( u_chain_60 SI ) + USE SIGNAL ;
    - chain_61 ( u_chain_60 QN ) ( u_chain_61 SI ) + USE SIGNAL ;
    - chain_end_30 ( u_chain_61 QN ) ( PIN scan_out\[30\] ) + USE SIGNAL ;
    - chain_62 ( PIN scan_in\[31\] ) ( u_chain_62 SI ) + USE SIGNAL ;
    - chain_63 ( u_chain_62 QN ) ( u_chain_63 SI ) + USE SIGNAL ;
    - chain_end_31 ( u_chain_63 QN ) ( PIN scan_out\[31\] ) + USE SIGNAL ;
END NETS
END DESIGN
