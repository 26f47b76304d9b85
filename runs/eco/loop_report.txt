Accumulator feedback paths of adccal at SS, written by scripts/loop_report.tcl (make loop-report). Parasitics: adccal 6_final, extracted; adccal_tile 6_final, extracted.
Netlists: build/adccal_eco/6_final.v, build/adccal_tile/6_final.v. Constraints: constraints/adccal.func.sdc, clk period 888.8 ps.

Accumulators expected: 384 (L = 3). With a feedback path: 384.
Worst feedback slack: 38.7 ps, u_tile0 slice 3 S5, bit 10 to bit 27.
Cells on the worst path of every accumulator, 8000 in all: SLVT 2648 (33.1%), LVT 4656 (58.2%), RVT 696 (8.7%).
Each path runs from one bit of an accumulator through its adder and restart select into a bit of the same accumulator.

Tile  Slice Sum  Bits   Slack ps  From    To Cells  SLVT   LVT   RVT
0     0     S0     32       55.6     1    19    21     5    14     2
0     0     S1     33       56.1     6    21    24     8    14     2
0     0     S2     34       56.8     5    23    21     7    13     1
0     0     S3     40       66.2     3    15    20     4    10     6
0     0     S4     40       62.3     1    27    22    11    10     1
0     0     S5     40       47.8    13    27    25    14    10     1
0     1     S0     32       58.9     5    19    19     2    16     1
0     1     S1     33       75.0     5    32    24    12    11     1
0     1     S2     34       86.1     1    23    20     5    14     1
0     1     S3     40       70.1    10    27    19     4    14     1
0     1     S4     40       82.6     9    39    17     3    13     1
0     1     S5     40       84.2     0    15    21     3    14     4
0     2     S0     32       39.2     7    31    20     4    15     1
0     2     S1     33       54.0     6    21    23     7    15     1
0     2     S2     34       74.8     5    23    20     7    12     1
0     2     S3     40      120.8     1    15    17     1    11     5
0     2     S4     40       39.5     6    27    23    13     9     1
0     2     S5     40       88.8     1    15    22     5    13     4
0     3     S0     32       42.9     6    19    22     7    14     1
0     3     S1     33       54.7     5    21    21     7    13     1
0     3     S2     34       71.1     6    23    21     5    14     2
0     3     S3     40       98.9     0    15    19     2    14     3
0     3     S4     40       73.8     0    15    20     3    12     5
0     3     S5     40       38.7    10    27    20     5    14     1
0     4     S0     32       83.8     7    31    21    10     9     2
0     4     S1     33       50.7     2    21    21     5    13     3
0     4     S2     34       67.7     6    23    20     3    15     2
0     4     S3     40      102.2    10    27    20    13     7     0
0     4     S4     40      106.1     9    39    22    17     4     1
0     4     S5     40      134.3     2    15    22    10     8     4
0     5     S0     32       53.5     5    31    20     5    14     1
0     5     S1     33      100.1     0    31    21    13     7     1
0     5     S2     34       61.5     5    33    18     3    14     1
0     5     S3     40       47.2     5    39    20     4    14     2
0     5     S4     40       52.2     9    39    17     2    12     3
0     5     S5     40       44.3     0    15    24     5    15     4
0     6     S0     32       58.2     2    31    20     4    14     2
0     6     S1     33       55.7     2    31    25    10    13     2
0     6     S2     34       77.3     5    33    19     3    15     1
0     6     S3     40       88.5     6    27    23    15     7     1
0     6     S4     40       59.0     2    27    22    11    10     1
0     6     S5     40       46.3     9    27    20     6    13     1
0     7     S0     32       64.6     5    19    20     3    16     1
0     7     S1     33       41.2     5    32    21    12     7     2
0     7     S2     34       57.5     5    33    20     4    15     1
0     7     S3     40       43.4     9    27    20    11     8     1
0     7     S4     40       49.2     9    38    20     6    13     1
0     7     S5     40       60.5    13    39    23    12    10     1
1     8     S0     32       55.6     1    19    21     5    14     2
1     8     S1     33       56.1     6    21    24     8    14     2
1     8     S2     34       56.8     5    23    21     7    13     1
1     8     S3     40       66.2     3    15    20     4    10     6
1     8     S4     40       62.3     1    27    22    11    10     1
1     8     S5     40       47.8    13    27    25    14    10     1
1     9     S0     32       58.9     5    19    19     2    16     1
1     9     S1     33       75.0     5    32    24    12    11     1
1     9     S2     34       86.1     1    23    20     5    14     1
1     9     S3     40       70.1    10    27    19     4    14     1
1     9     S4     40       82.6     9    39    17     3    13     1
1     9     S5     40       84.2     0    15    21     3    14     4
1     10    S0     32       39.2     7    31    20     4    15     1
1     10    S1     33       54.0     6    21    23     7    15     1
1     10    S2     34       74.8     5    23    20     7    12     1
1     10    S3     40      120.8     1    15    17     1    11     5
1     10    S4     40       39.5     6    27    23    13     9     1
1     10    S5     40       88.8     1    15    22     5    13     4
1     11    S0     32       42.9     6    19    22     7    14     1
1     11    S1     33       54.7     5    21    21     7    13     1
1     11    S2     34       71.1     6    23    21     5    14     2
1     11    S3     40       98.9     0    15    19     2    14     3
1     11    S4     40       73.8     0    15    20     3    12     5
1     11    S5     40       38.7    10    27    20     5    14     1
1     12    S0     32       83.8     7    31    21    10     9     2
1     12    S1     33       50.7     2    21    21     5    13     3
1     12    S2     34       67.7     6    23    20     3    15     2
1     12    S3     40      102.2    10    27    20    13     7     0
1     12    S4     40      106.1     9    39    22    17     4     1
1     12    S5     40      134.3     2    15    22    10     8     4
1     13    S0     32       53.5     5    31    20     5    14     1
1     13    S1     33      100.1     0    31    21    13     7     1
1     13    S2     34       61.5     5    33    18     3    14     1
1     13    S3     40       47.2     5    39    20     4    14     2
1     13    S4     40       52.2     9    39    17     2    12     3
1     13    S5     40       44.3     0    15    24     5    15     4
1     14    S0     32       58.2     2    31    20     4    14     2
1     14    S1     33       55.7     2    31    25    10    13     2
1     14    S2     34       77.3     5    33    19     3    15     1
1     14    S3     40       88.5     6    27    23    15     7     1
1     14    S4     40       59.0     2    27    22    11    10     1
1     14    S5     40       46.3     9    27    20     6    13     1
1     15    S0     32       64.6     5    19    20     3    16     1
1     15    S1     33       41.2     5    32    21    12     7     2
1     15    S2     34       57.5     5    33    20     4    15     1
1     15    S3     40       43.4     9    27    20    11     8     1
1     15    S4     40       49.2     9    38    20     6    13     1
1     15    S5     40       60.5    13    39    23    12    10     1
2     16    S0     32       55.6     1    19    21     5    14     2
2     16    S1     33       56.1     6    21    24     8    14     2
2     16    S2     34       56.8     5    23    21     7    13     1
2     16    S3     40       66.2     3    15    20     4    10     6
2     16    S4     40       62.3     1    27    22    11    10     1
2     16    S5     40       47.8    13    27    25    14    10     1
2     17    S0     32       58.9     5    19    19     2    16     1
2     17    S1     33       75.0     5    32    24    12    11     1
2     17    S2     34       86.1     1    23    20     5    14     1
2     17    S3     40       70.1    10    27    19     4    14     1
2     17    S4     40       82.6     9    39    17     3    13     1
2     17    S5     40       84.2     0    15    21     3    14     4
2     18    S0     32       39.2     7    31    20     4    15     1
2     18    S1     33       54.0     6    21    23     7    15     1
2     18    S2     34       74.8     5    23    20     7    12     1
2     18    S3     40      120.8     1    15    17     1    11     5
2     18    S4     40       39.5     6    27    23    13     9     1
2     18    S5     40       88.8     1    15    22     5    13     4
2     19    S0     32       42.9     6    19    22     7    14     1
2     19    S1     33       54.7     5    21    21     7    13     1
2     19    S2     34       71.1     6    23    21     5    14     2
2     19    S3     40       98.9     0    15    19     2    14     3
2     19    S4     40       73.8     0    15    20     3    12     5
2     19    S5     40       38.7    10    27    20     5    14     1
2     20    S0     32       83.8     7    31    21    10     9     2
2     20    S1     33       50.7     2    21    21     5    13     3
2     20    S2     34       67.7     6    23    20     3    15     2
2     20    S3     40      102.2    10    27    20    13     7     0
2     20    S4     40      106.1     9    39    22    17     4     1
2     20    S5     40      134.3     2    15    22    10     8     4
2     21    S0     32       53.5     5    31    20     5    14     1
2     21    S1     33      100.1     0    31    21    13     7     1
2     21    S2     34       61.5     5    33    18     3    14     1
2     21    S3     40       47.2     5    39    20     4    14     2
2     21    S4     40       52.2     9    39    17     2    12     3
2     21    S5     40       44.3     0    15    24     5    15     4
2     22    S0     32       58.2     2    31    20     4    14     2
2     22    S1     33       55.7     2    31    25    10    13     2
2     22    S2     34       77.3     5    33    19     3    15     1
2     22    S3     40       88.5     6    27    23    15     7     1
2     22    S4     40       59.0     2    27    22    11    10     1
2     22    S5     40       46.3     9    27    20     6    13     1
2     23    S0     32       64.6     5    19    20     3    16     1
2     23    S1     33       41.2     5    32    21    12     7     2
2     23    S2     34       57.5     5    33    20     4    15     1
2     23    S3     40       43.4     9    27    20    11     8     1
2     23    S4     40       49.2     9    38    20     6    13     1
2     23    S5     40       60.5    13    39    23    12    10     1
3     24    S0     32       55.6     1    19    21     5    14     2
3     24    S1     33       56.1     6    21    24     8    14     2
3     24    S2     34       56.8     5    23    21     7    13     1
3     24    S3     40       66.2     3    15    20     4    10     6
3     24    S4     40       62.3     1    27    22    11    10     1
3     24    S5     40       47.8    13    27    25    14    10     1
3     25    S0     32       58.9     5    19    19     2    16     1
3     25    S1     33       75.0     5    32    24    12    11     1
3     25    S2     34       86.1     1    23    20     5    14     1
3     25    S3     40       70.1    10    27    19     4    14     1
3     25    S4     40       82.6     9    39    17     3    13     1
3     25    S5     40       84.2     0    15    21     3    14     4
3     26    S0     32       39.2     7    31    20     4    15     1
3     26    S1     33       54.0     6    21    23     7    15     1
3     26    S2     34       74.8     5    23    20     7    12     1
3     26    S3     40      120.8     1    15    17     1    11     5
3     26    S4     40       39.5     6    27    23    13     9     1
3     26    S5     40       88.8     1    15    22     5    13     4
3     27    S0     32       42.9     6    19    22     7    14     1
3     27    S1     33       54.7     5    21    21     7    13     1
3     27    S2     34       71.1     6    23    21     5    14     2
3     27    S3     40       98.9     0    15    19     2    14     3
3     27    S4     40       73.8     0    15    20     3    12     5
3     27    S5     40       38.7    10    27    20     5    14     1
3     28    S0     32       83.8     7    31    21    10     9     2
3     28    S1     33       50.7     2    21    21     5    13     3
3     28    S2     34       67.7     6    23    20     3    15     2
3     28    S3     40      102.2    10    27    20    13     7     0
3     28    S4     40      106.1     9    39    22    17     4     1
3     28    S5     40      134.3     2    15    22    10     8     4
3     29    S0     32       53.5     5    31    20     5    14     1
3     29    S1     33      100.1     0    31    21    13     7     1
3     29    S2     34       61.5     5    33    18     3    14     1
3     29    S3     40       47.2     5    39    20     4    14     2
3     29    S4     40       52.2     9    39    17     2    12     3
3     29    S5     40       44.3     0    15    24     5    15     4
3     30    S0     32       58.2     2    31    20     4    14     2
3     30    S1     33       55.7     2    31    25    10    13     2
3     30    S2     34       77.3     5    33    19     3    15     1
3     30    S3     40       88.5     6    27    23    15     7     1
3     30    S4     40       59.0     2    27    22    11    10     1
3     30    S5     40       46.3     9    27    20     6    13     1
3     31    S0     32       64.6     5    19    20     3    16     1
3     31    S1     33       41.2     5    32    21    12     7     2
3     31    S2     34       57.5     5    33    20     4    15     1
3     31    S3     40       43.4     9    27    20    11     8     1
3     31    S4     40       49.2     9    38    20     6    13     1
3     31    S5     40       60.5    13    39    23    12    10     1
4     32    S0     32       55.6     1    19    21     5    14     2
4     32    S1     33       56.1     6    21    24     8    14     2
4     32    S2     34       56.8     5    23    21     7    13     1
4     32    S3     40       66.2     3    15    20     4    10     6
4     32    S4     40       62.3     1    27    22    11    10     1
4     32    S5     40       47.8    13    27    25    14    10     1
4     33    S0     32       58.9     5    19    19     2    16     1
4     33    S1     33       75.0     5    32    24    12    11     1
4     33    S2     34       86.1     1    23    20     5    14     1
4     33    S3     40       70.1    10    27    19     4    14     1
4     33    S4     40       82.6     9    39    17     3    13     1
4     33    S5     40       84.2     0    15    21     3    14     4
4     34    S0     32       39.2     7    31    20     4    15     1
4     34    S1     33       54.0     6    21    23     7    15     1
4     34    S2     34       74.8     5    23    20     7    12     1
4     34    S3     40      120.8     1    15    17     1    11     5
4     34    S4     40       39.5     6    27    23    13     9     1
4     34    S5     40       88.8     1    15    22     5    13     4
4     35    S0     32       42.9     6    19    22     7    14     1
4     35    S1     33       54.7     5    21    21     7    13     1
4     35    S2     34       71.1     6    23    21     5    14     2
4     35    S3     40       98.9     0    15    19     2    14     3
4     35    S4     40       73.8     0    15    20     3    12     5
4     35    S5     40       38.7    10    27    20     5    14     1
4     36    S0     32       83.8     7    31    21    10     9     2
4     36    S1     33       50.7     2    21    21     5    13     3
4     36    S2     34       67.7     6    23    20     3    15     2
4     36    S3     40      102.2    10    27    20    13     7     0
4     36    S4     40      106.1     9    39    22    17     4     1
4     36    S5     40      134.3     2    15    22    10     8     4
4     37    S0     32       53.5     5    31    20     5    14     1
4     37    S1     33      100.1     0    31    21    13     7     1
4     37    S2     34       61.5     5    33    18     3    14     1
4     37    S3     40       47.2     5    39    20     4    14     2
4     37    S4     40       52.2     9    39    17     2    12     3
4     37    S5     40       44.3     0    15    24     5    15     4
4     38    S0     32       58.2     2    31    20     4    14     2
4     38    S1     33       55.7     2    31    25    10    13     2
4     38    S2     34       77.3     5    33    19     3    15     1
4     38    S3     40       88.5     6    27    23    15     7     1
4     38    S4     40       59.0     2    27    22    11    10     1
4     38    S5     40       46.3     9    27    20     6    13     1
4     39    S0     32       64.6     5    19    20     3    16     1
4     39    S1     33       41.2     5    32    21    12     7     2
4     39    S2     34       57.5     5    33    20     4    15     1
4     39    S3     40       43.4     9    27    20    11     8     1
4     39    S4     40       49.2     9    38    20     6    13     1
4     39    S5     40       60.5    13    39    23    12    10     1
5     40    S0     32       55.6     1    19    21     5    14     2
5     40    S1     33       56.1     6    21    24     8    14     2
5     40    S2     34       56.8     5    23    21     7    13     1
5     40    S3     40       66.2     3    15    20     4    10     6
5     40    S4     40       62.3     1    27    22    11    10     1
5     40    S5     40       47.8    13    27    25    14    10     1
5     41    S0     32       58.9     5    19    19     2    16     1
5     41    S1     33       75.0     5    32    24    12    11     1
5     41    S2     34       86.1     1    23    20     5    14     1
5     41    S3     40       70.1    10    27    19     4    14     1
5     41    S4     40       82.6     9    39    17     3    13     1
5     41    S5     40       84.2     0    15    21     3    14     4
5     42    S0     32       39.2     7    31    20     4    15     1
5     42    S1     33       54.0     6    21    23     7    15     1
5     42    S2     34       74.8     5    23    20     7    12     1
5     42    S3     40      120.8     1    15    17     1    11     5
5     42    S4     40       39.5     6    27    23    13     9     1
5     42    S5     40       88.8     1    15    22     5    13     4
5     43    S0     32       42.9     6    19    22     7    14     1
5     43    S1     33       54.7     5    21    21     7    13     1
5     43    S2     34       71.1     6    23    21     5    14     2
5     43    S3     40       98.9     0    15    19     2    14     3
5     43    S4     40       73.8     0    15    20     3    12     5
5     43    S5     40       38.7    10    27    20     5    14     1
5     44    S0     32       83.8     7    31    21    10     9     2
5     44    S1     33       50.7     2    21    21     5    13     3
5     44    S2     34       67.7     6    23    20     3    15     2
5     44    S3     40      102.2    10    27    20    13     7     0
5     44    S4     40      106.1     9    39    22    17     4     1
5     44    S5     40      134.3     2    15    22    10     8     4
5     45    S0     32       53.5     5    31    20     5    14     1
5     45    S1     33      100.1     0    31    21    13     7     1
5     45    S2     34       61.5     5    33    18     3    14     1
5     45    S3     40       47.2     5    39    20     4    14     2
5     45    S4     40       52.2     9    39    17     2    12     3
5     45    S5     40       44.3     0    15    24     5    15     4
5     46    S0     32       58.2     2    31    20     4    14     2
5     46    S1     33       55.7     2    31    25    10    13     2
5     46    S2     34       77.3     5    33    19     3    15     1
5     46    S3     40       88.5     6    27    23    15     7     1
5     46    S4     40       59.0     2    27    22    11    10     1
5     46    S5     40       46.3     9    27    20     6    13     1
5     47    S0     32       64.6     5    19    20     3    16     1
5     47    S1     33       41.2     5    32    21    12     7     2
5     47    S2     34       57.5     5    33    20     4    15     1
5     47    S3     40       43.4     9    27    20    11     8     1
5     47    S4     40       49.2     9    38    20     6    13     1
5     47    S5     40       60.5    13    39    23    12    10     1
6     48    S0     32       55.6     1    19    21     5    14     2
6     48    S1     33       56.1     6    21    24     8    14     2
6     48    S2     34       56.8     5    23    21     7    13     1
6     48    S3     40       66.2     3    15    20     4    10     6
6     48    S4     40       62.3     1    27    22    11    10     1
6     48    S5     40       47.8    13    27    25    14    10     1
6     49    S0     32       58.9     5    19    19     2    16     1
6     49    S1     33       75.0     5    32    24    12    11     1
6     49    S2     34       86.1     1    23    20     5    14     1
6     49    S3     40       70.1    10    27    19     4    14     1
6     49    S4     40       82.6     9    39    17     3    13     1
6     49    S5     40       84.2     0    15    21     3    14     4
6     50    S0     32       39.2     7    31    20     4    15     1
6     50    S1     33       54.0     6    21    23     7    15     1
6     50    S2     34       74.8     5    23    20     7    12     1
6     50    S3     40      120.8     1    15    17     1    11     5
6     50    S4     40       39.5     6    27    23    13     9     1
6     50    S5     40       88.8     1    15    22     5    13     4
6     51    S0     32       42.9     6    19    22     7    14     1
6     51    S1     33       54.7     5    21    21     7    13     1
6     51    S2     34       71.1     6    23    21     5    14     2
6     51    S3     40       98.9     0    15    19     2    14     3
6     51    S4     40       73.8     0    15    20     3    12     5
6     51    S5     40       38.7    10    27    20     5    14     1
6     52    S0     32       83.8     7    31    21    10     9     2
6     52    S1     33       50.7     2    21    21     5    13     3
6     52    S2     34       67.7     6    23    20     3    15     2
6     52    S3     40      102.2    10    27    20    13     7     0
6     52    S4     40      106.1     9    39    22    17     4     1
6     52    S5     40      134.3     2    15    22    10     8     4
6     53    S0     32       53.5     5    31    20     5    14     1
6     53    S1     33      100.1     0    31    21    13     7     1
6     53    S2     34       61.5     5    33    18     3    14     1
6     53    S3     40       47.2     5    39    20     4    14     2
6     53    S4     40       52.2     9    39    17     2    12     3
6     53    S5     40       44.3     0    15    24     5    15     4
6     54    S0     32       58.2     2    31    20     4    14     2
6     54    S1     33       55.7     2    31    25    10    13     2
6     54    S2     34       77.3     5    33    19     3    15     1
6     54    S3     40       88.5     6    27    23    15     7     1
6     54    S4     40       59.0     2    27    22    11    10     1
6     54    S5     40       46.3     9    27    20     6    13     1
6     55    S0     32       64.6     5    19    20     3    16     1
6     55    S1     33       41.2     5    32    21    12     7     2
6     55    S2     34       57.5     5    33    20     4    15     1
6     55    S3     40       43.4     9    27    20    11     8     1
6     55    S4     40       49.2     9    38    20     6    13     1
6     55    S5     40       60.5    13    39    23    12    10     1
7     56    S0     32       55.6     1    19    21     5    14     2
7     56    S1     33       56.1     6    21    24     8    14     2
7     56    S2     34       56.8     5    23    21     7    13     1
7     56    S3     40       66.2     3    15    20     4    10     6
7     56    S4     40       62.3     1    27    22    11    10     1
7     56    S5     40       47.8    13    27    25    14    10     1
7     57    S0     32       58.9     5    19    19     2    16     1
7     57    S1     33       75.0     5    32    24    12    11     1
7     57    S2     34       86.1     1    23    20     5    14     1
7     57    S3     40       70.1    10    27    19     4    14     1
7     57    S4     40       82.6     9    39    17     3    13     1
7     57    S5     40       84.2     0    15    21     3    14     4
7     58    S0     32       39.2     7    31    20     4    15     1
7     58    S1     33       54.0     6    21    23     7    15     1
7     58    S2     34       74.8     5    23    20     7    12     1
7     58    S3     40      120.8     1    15    17     1    11     5
7     58    S4     40       39.5     6    27    23    13     9     1
7     58    S5     40       88.8     1    15    22     5    13     4
7     59    S0     32       42.9     6    19    22     7    14     1
7     59    S1     33       54.7     5    21    21     7    13     1
7     59    S2     34       71.1     6    23    21     5    14     2
7     59    S3     40       98.9     0    15    19     2    14     3
7     59    S4     40       73.8     0    15    20     3    12     5
7     59    S5     40       38.7    10    27    20     5    14     1
7     60    S0     32       83.8     7    31    21    10     9     2
7     60    S1     33       50.7     2    21    21     5    13     3
7     60    S2     34       67.7     6    23    20     3    15     2
7     60    S3     40      102.2    10    27    20    13     7     0
7     60    S4     40      106.1     9    39    22    17     4     1
7     60    S5     40      134.3     2    15    22    10     8     4
7     61    S0     32       53.5     5    31    20     5    14     1
7     61    S1     33      100.1     0    31    21    13     7     1
7     61    S2     34       61.5     5    33    18     3    14     1
7     61    S3     40       47.2     5    39    20     4    14     2
7     61    S4     40       52.2     9    39    17     2    12     3
7     61    S5     40       44.3     0    15    24     5    15     4
7     62    S0     32       58.2     2    31    20     4    14     2
7     62    S1     33       55.7     2    31    25    10    13     2
7     62    S2     34       77.3     5    33    19     3    15     1
7     62    S3     40       88.5     6    27    23    15     7     1
7     62    S4     40       59.0     2    27    22    11    10     1
7     62    S5     40       46.3     9    27    20     6    13     1
7     63    S0     32       64.6     5    19    20     3    16     1
7     63    S1     33       41.2     5    32    21    12     7     2
7     63    S2     34       57.5     5    33    20     4    15     1
7     63    S3     40       43.4     9    27    20    11     8     1
7     63    S4     40       49.2     9    38    20     6    13     1
7     63    S5     40       60.5    13    39    23    12    10     1
