level,stage,mode,corner,check,flow_ns,signoff_ns,difference_ns
tracking_lane,place,func,slow,setup,0.0503,0.4064,-0.3561
tracking_lane,place,func,fast,setup,1.9331,1.9638,-0.0307
tracking_lane,place,func,slow,hold,0.2844,0.2648,0.0196
tracking_lane,place,func,fast,hold,0.0863,0.0633,0.0230
tracking_lane,place,shift,slow,setup,17.2174,17.0644,0.1530
tracking_lane,place,shift,fast,setup,18.7602,18.6466,0.1136
tracking_lane,place,shift,slow,hold,0.2844,0.2648,0.0196
tracking_lane,place,shift,fast,hold,0.0863,0.0633,0.0230
tracking_lane,cts,func,slow,setup,0.3757,0.4064,-0.0307
tracking_lane,cts,func,fast,setup,1.9149,1.9638,-0.0489
tracking_lane,cts,func,slow,hold,0.2928,0.2648,0.0280
tracking_lane,cts,func,fast,hold,0.0803,0.0633,0.0170
tracking_lane,cts,shift,slow,setup,17.1960,17.0644,0.1316
tracking_lane,cts,shift,fast,setup,18.7364,18.6466,0.0898
tracking_lane,cts,shift,slow,hold,0.2928,0.2648,0.0280
tracking_lane,cts,shift,fast,hold,0.0803,0.0633,0.0170
tracking_lane,grt,func,slow,setup,0.1815,0.4064,-0.2249
tracking_lane,grt,func,fast,setup,1.8968,1.9638,-0.0670
tracking_lane,grt,func,slow,hold,0.2715,0.2648,0.0067
tracking_lane,grt,func,fast,hold,0.0645,0.0633,0.0012
tracking_lane,grt,shift,slow,setup,16.9107,17.0644,-0.1537
tracking_lane,grt,shift,fast,setup,18.5868,18.6466,-0.0598
tracking_lane,grt,shift,slow,hold,0.2715,0.2648,0.0067
tracking_lane,grt,shift,fast,hold,0.0645,0.0633,0.0012
tracking_lane,route,func,slow,setup,0.4064,0.4064,0.0000
tracking_lane,route,func,fast,setup,1.9638,1.9638,0.0000
tracking_lane,route,func,slow,hold,0.2648,0.2648,0.0000
tracking_lane,route,func,fast,hold,0.0633,0.0633,0.0000
tracking_lane,route,shift,slow,setup,17.0644,17.0644,0.0000
tracking_lane,route,shift,fast,setup,18.6466,18.6466,0.0000
tracking_lane,route,shift,slow,hold,0.2648,0.2648,0.0000
tracking_lane,route,shift,fast,hold,0.0633,0.0633,0.0000
tracking_lane,flow,func,slow,setup,0.3978,0.4064,-0.0086
tracking_lane,flow,func,fast,setup,1.8996,1.9638,-0.0642
tracking_lane,flow,func,slow,hold,0.2492,0.2648,-0.0156
tracking_lane,flow,func,fast,hold,0.0707,0.0633,0.0074
tracking_lane,flow,shift,slow,setup,17.1316,17.0644,0.0672
tracking_lane,flow,shift,fast,setup,18.6654,18.6466,0.0188
tracking_lane,flow,shift,slow,hold,0.2492,0.2648,-0.0156
tracking_lane,flow,shift,fast,hold,0.0707,0.0633,0.0074
tracking_lane_pm12,place,func,slow,setup,0.1802,0.2658,-0.0856
tracking_lane_pm12,place,func,fast,setup,1.9411,1.9069,0.0342
tracking_lane_pm12,place,func,slow,hold,0.2833,0.2924,-0.0091
tracking_lane_pm12,place,func,fast,hold,0.0859,0.0739,0.0120
tracking_lane_pm12,place,shift,slow,setup,17.3034,17.1481,0.1553
tracking_lane_pm12,place,shift,fast,setup,18.7922,18.6824,0.1098
tracking_lane_pm12,place,shift,slow,hold,0.2833,0.2924,-0.0091
tracking_lane_pm12,place,shift,fast,hold,0.0859,0.0739,0.0120
tracking_lane_pm12,cts,func,slow,setup,0.4174,0.2658,0.1516
tracking_lane_pm12,cts,func,fast,setup,1.8813,1.9069,-0.0256
tracking_lane_pm12,cts,func,slow,hold,0.3047,0.2924,0.0123
tracking_lane_pm12,cts,func,fast,hold,0.0803,0.0739,0.0064
tracking_lane_pm12,cts,shift,slow,setup,17.1532,17.1481,0.0051
tracking_lane_pm12,cts,shift,fast,setup,18.7217,18.6824,0.0393
tracking_lane_pm12,cts,shift,slow,hold,0.3047,0.2924,0.0123
tracking_lane_pm12,cts,shift,fast,hold,0.0803,0.0739,0.0064
tracking_lane_pm12,grt,func,slow,setup,-0.0704,0.2658,-0.3362
tracking_lane_pm12,grt,func,fast,setup,1.8384,1.9069,-0.0685
tracking_lane_pm12,grt,func,slow,hold,0.2602,0.2924,-0.0322
tracking_lane_pm12,grt,func,fast,hold,0.0555,0.0739,-0.0184
tracking_lane_pm12,grt,shift,slow,setup,17.0093,17.1481,-0.1388
tracking_lane_pm12,grt,shift,fast,setup,18.6316,18.6824,-0.0508
tracking_lane_pm12,grt,shift,slow,hold,0.2602,0.2924,-0.0322
tracking_lane_pm12,grt,shift,fast,hold,0.0555,0.0739,-0.0184
tracking_lane_pm12,route,func,slow,setup,0.2658,0.2658,0.0000
tracking_lane_pm12,route,func,fast,setup,1.9069,1.9069,0.0000
tracking_lane_pm12,route,func,slow,hold,0.2924,0.2924,-0.0000
tracking_lane_pm12,route,func,fast,hold,0.0739,0.0739,-0.0000
tracking_lane_pm12,route,shift,slow,setup,17.1481,17.1481,0.0000
tracking_lane_pm12,route,shift,fast,setup,18.6824,18.6824,-0.0000
tracking_lane_pm12,route,shift,slow,hold,0.2924,0.2924,-0.0000
tracking_lane_pm12,route,shift,fast,hold,0.0739,0.0739,-0.0000
tracking_lane_pm12,flow,func,slow,setup,0.2842,0.2658,0.0184
tracking_lane_pm12,flow,func,fast,setup,1.8259,1.9069,-0.0810
tracking_lane_pm12,flow,func,slow,hold,0.2745,0.2924,-0.0179
tracking_lane_pm12,flow,func,fast,hold,0.0812,0.0739,0.0073
tracking_lane_pm12,flow,shift,slow,setup,17.2318,17.1481,0.0837
tracking_lane_pm12,flow,shift,fast,setup,18.7094,18.6824,0.0270
tracking_lane_pm12,flow,shift,slow,hold,0.2745,0.2924,-0.0179
tracking_lane_pm12,flow,shift,fast,hold,0.0812,0.0739,0.0073
partinico_pm,place,func,slow,setup,0.3701,0.2424,0.1277
partinico_pm,place,func,fast,setup,2.3728,2.3842,-0.0114
partinico_pm,place,func,slow,hold,-0.4701,0.3114,-0.7815
partinico_pm,place,func,fast,hold,-0.2121,0.0917,-0.3038
partinico_pm,place,shift,slow,setup,1.2314,1.0808,0.1506
partinico_pm,place,shift,fast,setup,4.1381,4.0773,0.0608
partinico_pm,place,shift,slow,hold,0.1997,0.3115,-0.1118
partinico_pm,place,shift,fast,hold,0.0502,0.0917,-0.0415
partinico_pm,cts,func,slow,setup,0.2189,0.2424,-0.0235
partinico_pm,cts,func,fast,setup,2.4256,2.3842,0.0414
partinico_pm,cts,func,slow,hold,0.3035,0.3114,-0.0079
partinico_pm,cts,func,fast,hold,0.1000,0.0917,0.0083
partinico_pm,cts,shift,slow,setup,1.0141,1.0808,-0.0667
partinico_pm,cts,shift,fast,setup,4.0723,4.0773,-0.0050
partinico_pm,cts,shift,slow,hold,0.3035,0.3115,-0.0080
partinico_pm,cts,shift,fast,hold,0.1000,0.0917,0.0083
partinico_pm,grt,func,slow,setup,-0.2787,0.2424,-0.5211
partinico_pm,grt,func,fast,setup,2.2034,2.3842,-0.1808
partinico_pm,grt,func,slow,hold,0.2783,0.3114,-0.0331
partinico_pm,grt,func,fast,hold,0.0887,0.0917,-0.0030
partinico_pm,grt,shift,slow,setup,0.6035,1.0808,-0.4773
partinico_pm,grt,shift,fast,setup,3.9330,4.0773,-0.1443
partinico_pm,grt,shift,slow,hold,0.2783,0.3115,-0.0332
partinico_pm,grt,shift,fast,hold,0.0887,0.0917,-0.0030
partinico_pm,route,func,slow,setup,0.2424,0.2424,0.0000
partinico_pm,route,func,fast,setup,2.3842,2.3842,0.0000
partinico_pm,route,func,slow,hold,0.3114,0.3114,-0.0000
partinico_pm,route,func,fast,hold,0.0917,0.0917,-0.0000
partinico_pm,route,shift,slow,setup,1.0808,1.0808,-0.0000
partinico_pm,route,shift,fast,setup,4.0773,4.0773,-0.0000
partinico_pm,route,shift,slow,hold,0.3115,0.3115,0.0000
partinico_pm,route,shift,fast,hold,0.0917,0.0917,-0.0000
partinico_pm,flow,func,slow,setup,0.2883,0.2424,0.0459
partinico_pm,flow,func,fast,setup,2.3879,2.3842,0.0037
partinico_pm,flow,func,slow,hold,0.3247,0.3114,0.0133
partinico_pm,flow,func,fast,hold,0.0980,0.0917,0.0063
partinico_pm,flow,shift,slow,setup,1.1847,1.0808,0.1039
partinico_pm,flow,shift,fast,setup,4.0088,4.0773,-0.0685
partinico_pm,flow,shift,slow,hold,0.3247,0.3115,0.0132
partinico_pm,flow,shift,fast,hold,0.0980,0.0917,0.0063
partinico_pm12,place,func,slow,setup,0.4216,0.3666,0.0550
partinico_pm12,place,func,fast,setup,2.3529,2.2967,0.0562
partinico_pm12,place,func,slow,hold,-0.5805,0.2859,-0.8664
partinico_pm12,place,func,fast,hold,-0.2558,0.0643,-0.3201
partinico_pm12,place,shift,slow,setup,0.8616,0.6366,0.2250
partinico_pm12,place,shift,fast,setup,4.0092,3.8370,0.1722
partinico_pm12,place,shift,slow,hold,0.2048,0.2859,-0.0811
partinico_pm12,place,shift,fast,hold,0.0517,0.0643,-0.0126
partinico_pm12,cts,func,slow,setup,0.3765,0.3666,0.0099
partinico_pm12,cts,func,fast,setup,2.2157,2.2967,-0.0810
partinico_pm12,cts,func,slow,hold,0.2926,0.2859,0.0067
partinico_pm12,cts,func,fast,hold,0.1001,0.0643,0.0358
partinico_pm12,cts,shift,slow,setup,0.5544,0.6366,-0.0822
partinico_pm12,cts,shift,fast,setup,3.8791,3.8370,0.0421
partinico_pm12,cts,shift,slow,hold,0.2926,0.2859,0.0067
partinico_pm12,cts,shift,fast,hold,0.1001,0.0643,0.0358
partinico_pm12,grt,func,slow,setup,0.1510,0.3666,-0.2156
partinico_pm12,grt,func,fast,setup,2.1568,2.2967,-0.1399
partinico_pm12,grt,func,slow,hold,0.2741,0.2859,-0.0118
partinico_pm12,grt,func,fast,hold,0.0719,0.0643,0.0076
partinico_pm12,grt,shift,slow,setup,0.1553,0.6366,-0.4813
partinico_pm12,grt,shift,fast,setup,3.7005,3.8370,-0.1365
partinico_pm12,grt,shift,slow,hold,0.2742,0.2859,-0.0117
partinico_pm12,grt,shift,fast,hold,0.0719,0.0643,0.0076
partinico_pm12,route,func,slow,setup,0.3666,0.3666,-0.0000
partinico_pm12,route,func,fast,setup,2.2967,2.2967,0.0000
partinico_pm12,route,func,slow,hold,0.2859,0.2859,-0.0000
partinico_pm12,route,func,fast,hold,0.0643,0.0643,-0.0000
partinico_pm12,route,shift,slow,setup,0.6366,0.6366,0.0000
partinico_pm12,route,shift,fast,setup,3.8370,3.8370,-0.0000
partinico_pm12,route,shift,slow,hold,0.2859,0.2859,-0.0000
partinico_pm12,route,shift,fast,hold,0.0643,0.0643,-0.0000
partinico_pm12,flow,func,slow,setup,0.4798,0.3666,0.1132
partinico_pm12,flow,func,fast,setup,2.2736,2.2967,-0.0231
partinico_pm12,flow,func,slow,hold,0.2690,0.2859,-0.0169
partinico_pm12,flow,func,fast,hold,0.0665,0.0643,0.0022
partinico_pm12,flow,shift,slow,setup,0.9626,0.6366,0.3260
partinico_pm12,flow,shift,fast,setup,3.8968,3.8370,0.0598
partinico_pm12,flow,shift,slow,hold,0.2690,0.2859,-0.0169
partinico_pm12,flow,shift,fast,hold,0.0665,0.0643,0.0022
