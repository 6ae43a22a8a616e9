.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

========
Run list
========

Each run is named by level and the stage it reached. Setup figures are at
the slow corner (SS, 5% derate, 25 ps uncertainty), with ideal clocks up to
placement and propagated clocks after the tree, hold at the fast corner.
Overflow is the global router's, DRC the detailed router's own count (the
sign-off run's rule check is in the record). Cell counts leave out taps and
fill. The record of each run that decided something is in the file named in
the last column.

=====================  ========  ============  ========  ===========  =========  ========  =====  ==========  =======================
Run                    Commit    Stage         WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Cells       Record
=====================  ========  ============  ========  ===========  =========  ========  =====  ==========  =======================
bank_w16_gp            91ec587   global place  -1.4      -4.5         -18.0      n/a       n/a    39,179      sizing.rst
bank_w10_dp            8d1834f   detail place  -0.2      -0.3         -18.0      n/a       n/a    28,100      bank_place_w10.rst
top_gp1                76c1e7a   global place  -753.5    -503,991.5   -18.1      n/a       n/a    53,005      top_place_1.rst
top_dp2                4964ba2   detail place  -175.3    -83,113.5    -17.3      n/a       n/a    56,521      top_place_1.rst
top_dp3                953e665   detail place  -111.5    -55,396.3    -17.9      n/a       n/a    63,449      top_place_1.rst
top_dp4                f293092   detail place  -88.8     -33,317.3    -9.5       n/a       n/a    62,951      top_place_1.rst
top_dp5                dee7dfe   detail place  -142.9    -94,393.8    -16.7      n/a       n/a    64,591      top_place_2.rst
top_dp8                84351e2   detail place  -234.7    -48,402.4    -17.5      n/a       n/a    65,647      top_place_2.rst
top_dp9                940a3f1   detail place  -177.3    -28,004.1    -17.8      n/a       n/a    68,137      top_place_2.rst
top_dp10               d8e0556   detail place  -155.5    -42,242.4    -17.9      n/a       n/a    70,049      top_place_2.rst
top_dp11               none      detail place  -421.1    -79,022.5    -9.1       n/a       n/a    69,465      top_place_2.rst
top_dp13               dfde887   detail place  -186.8    -51,824.9    -17.8      n/a       n/a    69,197      top_place_2.rst
top_cts13              dfde887   clock tree    -221.3    -89,836.6    4.8        n/a       n/a    80,141      top_place_2.rst
top_dp14               none      detail place  -181.3    -36,692.0    -14.6      n/a       n/a    66,465      top_place_3.rst
top_dp15               none      detail place  -202.0    -11,543.3    -15.9      n/a       n/a    61,740      top_place_3.rst
top_dp16               none      detail place  -164.1    -469.7       -17.2      n/a       n/a    61,237      top_place_3.rst
top_dp17               d3c8c75   detail place  -186.2    -462.2       -17.5      n/a       n/a    61,213      top_place_3.rst
top_st17               d3c8c75   stitch        -13.8     -359.1       -12.9      n/a       n/a    61,901      top_place_3.rst
top_cts17              d3c8c75   clock tree    -78.7     -7,924.1     3.2        n/a       n/a    72,829      top_place_3.rst
top_gr17               d3c8c75   global route  -203.6    -49,160.2    -10.1      0         n/a    74,702      top_place_3.rst
top_dp18               258aa3a   detail place  -161.8    -490.0       -16.7      n/a       n/a    61,392      top_place_3.rst
top_st18               258aa3a   stitch        -58.1     -543.0       -13.2      n/a       n/a    62,081      top_place_3.rst
top_cts18              none      clock tree    -24.0     -209.2       6.6        n/a       n/a    68,801      top_place_3.rst
top_gr18               none      global route  -83.5     -9,371.1     -16.8      0         n/a    69,541      top_place_3.rst
top_st19               ac4fb8e   stitch        -30.0     -767.9       -35.5      n/a       n/a    62,111      top_route_2.rst
top_cts19              ac4fb8e   clock tree    -65.5     -3,238.3     7.3        n/a       n/a    68,808      top_route_2.rst
top_gr19               ac4fb8e   global route  -119.8    -9,022.8     -5.7       0         n/a    69,688      top_route_2.rst
top_cts20              499fe73   clock tree    -27.4     -430.6       7.4        n/a       n/a    68,789      top_route_2.rst
top_gr21               e0fa588   global route  -9.0      -191.8       4.3        0         n/a    69,127      top_route_2.rst
top_t21                none      final         -86.4     -9,769.1     -7.1       0         0      69,127      top_route_2.rst
top_t22                ba5d77f   eco stopped   n/a       n/a          n/a        1         n/a    n/a         top_route_2.rst
top_t23                ba5d77f   global route  -66.0     -4,232.2     8.5        0         n/a    69,780      top_route_3.rst
top_cts24              da7ac9a   clock tree    -60.7     -6,067.3     6.4        n/a       n/a    69,389      top_route_4.rst
top_gr24               da7ac9a   global route  -63.5     -2,655.4     7.2        0         n/a    69,887      top_route_4.rst
top_cts25              cc53bff   clock tree    -26.4     -149.7       4.6        n/a       n/a    69,412      top_route_5.rst
top_gr25               cc53bff   global route  -35.9     -265.3       3.7        0         n/a    69,793      top_route_5.rst
top_dr25               cc53bff   detail route  -93.6     -15,979.8    -7.5       n/a       0      69,793      top_route_5.rst
top_t25                5bb7f15   final         -59.5     -2,503.2     -7.5       n/a       0      69,793      top_route_5.rst
top_r2_cts             71d762d   clock tree    -304.4    -80,347.2    4.7        n/a       n/a    81,466      top_route_1.rst
top_r2_groute          71d762d   global route  -343.4    -145,429.1   -16.0      0         n/a    82,976      top_route_1.rst
top_r2                 71d762d   final         -322.2    -156,571.0   -15.5      0         0      82,976      top_route_1.rst
bank_r1_place          07a3a70   detail place  0.0       0.0          -18.1      n/a       n/a    29,709      bank_route_1.rst
bank_r1_cts            8563d4f   clock tree    -12.8     -114.3       -15.4      n/a       n/a    31,577      bank_route_1.rst
bank_r1_groute         8563d4f   global route  -14.4     -791.0       -22.8      0         n/a    31,813      bank_route_1.rst
bank_r1                8563d4f   final         -31.5     -3,742.1     -21.1      0         0      31,813      bank_route_1.rst
bank_r2                c1c344e   final         -23.8     -2,395.7     -20.7      0         0      32,197      bank_route_1.rst
bank_r3_groute         5735b22   global route  -25.1     -284.3       -35.3      0         n/a    32,009      bank_route_1.rst
bank_r3                5735b22   final         -29.4     -2,836.8     -31.1      0         0      32,009      bank_route_1.rst
bank_r4                none      final         -22.9     -2,586.4     -18.6      0         0      33,929      bank_route_2.rst
bank_r4_eco            none      ECO trial     -16.4     -251.7       4.1        n/a       0      33,930      bank_route_2.rst
bank_r5                ac4fb8e   final         -25.2     -2,030.9     2.6        0         0      35,369      bank_route_2.rst
bank_r6                a5defda   final         -26.6     -2,107.9     4.8        0         0      35,162      bank_route_2.rst
bank_r7_groute         4ad89cb   global route  -21.1     -63.2        9.7        0         n/a    35,165      bank_route_3.rst
bank_r7                da7ac9a   final         -18.2     -129.2       6.1        0         0      35,165      bank_route_3.rst
bank_r8_groute         cc53bff   global route  -6.4      -11.9        7.4        0         n/a    34,945      bank_route_4.rst
bank_r8                cc53bff   final         -2.5      -7.8         3.6        0         0      34,946      bank_route_4.rst
bank_r9_groute         2a35420   global route  -1.3      -2.0         7.8        0         n/a    35,016      bank_route_5.rst
bank_r9                2a35420   final         -8.2      -22.0        4.3        0         0      35,020      bank_route_5.rst
top_ck4_cts            94a3792   clock tree    -54.9     -1,407.0     7.7        n/a       n/a    69,709      top_clock_1.rst
top_ck4_gr             94a3792   global route  -42.3     -380.2       8.8        0         n/a    70,607      top_clock_1.rst
bank_r9_eco1           none      ECO trial     -3.4      -19.4        3.0        n/a       0      35,018      bank_eco_1.rst
bank_r9_eco2           e59a1f9   ECO trial     -5.3      -33.6        2.9        n/a       0      35,018      bank_eco_1.rst
bank_r10_cts           none      clock tree    -21.8     -1,036.9     6.8        n/a       n/a    35,311      bank_eco_1.rst
bank_r10_groute        none      global route  -7.5      -106.6       7.0        0         n/a    35,470      bank_eco_1.rst
bank_r9_ir_eco         00b7a15   IR ECO        -8.3      -22.4        4.4        n/a       0      35,020      ir_eco_1.rst
top_t25_ir_eco         00b7a15   IR ECO        -59.7     -2,509.0     -6.7       n/a       0      69,793      ir_eco_1.rst
top_cts26              f64654a   clock tree    -104.2    -1,534.6     8.8        n/a       n/a    69,395      top_route_6.rst
top_ck5                de66f3c   clock tree    -96.6     -1,190.9     8.8        n/a       n/a    69,531      top_clock_2.rst
bank_r11_st            d3a8a2e   stitch        -41.2     -9,973.7     1.6        n/a       n/a    n/a         bank_route_6.rst
bank_r12_st            494f2d2   stitch        -10.6     -190.1       2.0        n/a       n/a    29,931      bank_route_6.rst
bank_r12_cts           494f2d2   clock tree    -9.6      -23.1        4.9        n/a       n/a    31,870      bank_route_6.rst
bank_r12_groute        494f2d2   global route  -2.6      -6.9         7.4        0         n/a    32,059      bank_route_6.rst
top_dp27               494f2d2   detail place  -205.7    -127,144.9   -23.5      n/a       n/a    80,376      top_place_4.rst
top_st27               494f2d2   stitch        -239.8    -140,552.6   -23.6      n/a       n/a    81,062      top_place_4.rst
bank_r13_route         7df8443   route         -17.5     -179.5       -0.9       n/a       0      32,059      bank_route_7.rst
bank_r13_eco1          7df8443   routed ECO    -14.2     -47.6        0.9        n/a       0      32,082      bank_route_7.rst
bank_r13_eco2          5399942   routed ECO    -7.1      -34.7        0.8        n/a       0      32,098      bank_route_7.rst
bank_r13_ir_eco        5399942   sign-off      -7.1      -7.1         0.2        n/a       0      32,098      bank_route_7.rst
top_dp30               none      detail place  -195.1    -114,960.3   -22.8      n/a       n/a    80,317      top_place_5.rst
top_dp31               3c6bd94   detail place  -181.4    -1,968.0     -21.4      n/a       n/a    84,943      top_place_5.rst
top_dp32               8484323   detail place  -210.3    -1,506.9     -22.0      n/a       n/a    84,398      top_place_6.rst
bank_r14_route         8484323   route         -17.5     -179.5       -0.9       0         0      32,059      bank_route_8.rst
bank_r14_eco1          2b00e15   sign-off      0.0       0.0          -3.8       n/a       0      n/a         bank_route_8.rst
bank_r14_eco2          736b909   sign-off      0.0       0.0          0.9        n/a       0      32,104      bank_route_8.rst
top_cts32              2b00e15   clock tree    -99.8     -4,152.4     6.4        n/a       n/a    93,111      top_route_7.rst
bank_r15_route         55db889   route         -27.5     -146.7       0.7        0         0      32,061      bank_route_9.rst
bank_r15_eco1          55db889   sign-off      8.2       n/a          -3.0       n/a       0      32,098      bank_route_9.rst
top_dp33               55db889   detail place  -219.6    -12,796.1    -22.1      n/a       n/a    84,299      top_place_7.rst
top_dp35               703b1a9   detail place  -264.8    -4,786.2     -22.1      n/a       n/a    84,139      top_place_7.rst
bank_r15_eco2          20fd999   sign-off      -6.6      -6.6         -1.2       n/a       0      32,094      bank_route_9.rst
top_cts35              703b1a9   clock tree    -72.9     -829.1       5.3        n/a       n/a    93,122      top_route_8.rst
bank_r16_route         c20f98a   route         -25.3     -2,444.3     3.1        0         0      32,635      bank_route_10.rst
bank_r16_eco           346be12   ECO estimate  -22.8     -66.3        3.1        n/a       n/a    n/a         bank_route_10.rst
bank_r16_ir_eco        346be12   sign-off      -23.3     -214.4       -0.65      n/a       0      n/a         bank_route_10.rst
bank_r16_t1            200fe8f   sign-off      -15.1     -162.9       3.2        n/a       n/a    32,698      bank_route_11.rst
bank_r17a_cts          d5cd495   clock tree    -18.8     -888.3       6.4        n/a       n/a    32,194      bank_route_11.rst
bank_r17_stitch        46867df   scan stitch   -9.6      -86.7        0.9        n/a       n/a    30,294      bank_route_11.rst
=====================  ========  ============  ========  ===========  =========  ========  =====  ==========  =======================
