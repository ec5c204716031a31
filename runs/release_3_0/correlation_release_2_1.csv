level,stage,mode,corner,check,flow_ns,signoff_ns,difference_ns
tracking_lane,place,func,slow,setup,-0.0209,0.3616,-0.3825
tracking_lane,place,func,fast,setup,1.5460,1.8910,-0.3450
tracking_lane,place,func,slow,hold,0.2817,0.2671,0.0146
tracking_lane,place,func,fast,hold,0.0858,0.0732,0.0126
tracking_lane,place,shift,slow,setup,16.3131,16.8127,-0.4996
tracking_lane,place,shift,fast,setup,18.3137,18.5622,-0.2485
tracking_lane,place,shift,slow,hold,0.2817,0.2671,0.0146
tracking_lane,place,shift,fast,hold,0.0858,0.0732,0.0126
tracking_lane,cts,func,slow,setup,0.4502,0.3616,0.0886
tracking_lane,cts,func,fast,setup,1.6473,1.8910,-0.2437
tracking_lane,cts,func,slow,hold,0.3000,0.2671,0.0329
tracking_lane,cts,func,fast,hold,0.0836,0.0732,0.0104
tracking_lane,cts,shift,slow,setup,16.8536,16.8127,0.0409
tracking_lane,cts,shift,fast,setup,18.4930,18.5622,-0.0692
tracking_lane,cts,shift,slow,hold,0.3000,0.2671,0.0329
tracking_lane,cts,shift,fast,hold,0.0836,0.0732,0.0104
tracking_lane,grt,func,slow,setup,0.4451,0.3616,0.0835
tracking_lane,grt,func,fast,setup,1.7697,1.8910,-0.1213
tracking_lane,grt,func,slow,hold,0.2929,0.2671,0.0258
tracking_lane,grt,func,fast,hold,0.0835,0.0732,0.0103
tracking_lane,grt,shift,slow,setup,16.8275,16.8127,0.0148
tracking_lane,grt,shift,fast,setup,18.5403,18.5622,-0.0219
tracking_lane,grt,shift,slow,hold,0.2929,0.2671,0.0258
tracking_lane,grt,shift,fast,hold,0.0835,0.0732,0.0103
tracking_lane,route,func,slow,setup,0.2743,0.3616,-0.0873
tracking_lane,route,func,fast,setup,1.8304,1.8910,-0.0606
tracking_lane,route,func,slow,hold,0.2676,0.2671,0.0005
tracking_lane,route,func,fast,hold,0.0695,0.0732,-0.0037
tracking_lane,route,shift,slow,setup,16.7995,16.8127,-0.0132
tracking_lane,route,shift,fast,setup,18.5549,18.5622,-0.0073
tracking_lane,route,shift,slow,hold,0.2676,0.2671,0.0005
tracking_lane,route,shift,fast,hold,0.0695,0.0732,-0.0037
tracking_lane,flow,func,slow,setup,0.4097,0.3616,0.0481
tracking_lane,flow,func,fast,setup,1.8041,1.8910,-0.0869
tracking_lane,flow,func,slow,hold,0.2731,0.2671,0.0060
tracking_lane,flow,func,fast,hold,0.0782,0.0732,0.0050
tracking_lane,flow,shift,slow,setup,16.8806,16.8127,0.0679
tracking_lane,flow,shift,fast,setup,18.5676,18.5622,0.0054
tracking_lane,flow,shift,slow,hold,0.2731,0.2671,0.0060
tracking_lane,flow,shift,fast,hold,0.0782,0.0732,0.0050
partinico_pm,place,func,slow,setup,0.3403,0.1817,0.1586
partinico_pm,place,func,fast,setup,2.1873,2.4830,-0.2957
partinico_pm,place,func,slow,hold,-0.4970,0.3259,-0.8229
partinico_pm,place,func,fast,hold,-0.2060,0.0798,-0.2858
partinico_pm,place,shift,slow,setup,0.9843,0.7985,0.1858
partinico_pm,place,shift,fast,setup,3.9321,4.0140,-0.0819
partinico_pm,place,shift,slow,hold,0.1996,0.3260,-0.1264
partinico_pm,place,shift,fast,hold,0.0508,0.0798,-0.0290
partinico_pm,cts,func,slow,setup,0.4369,0.1817,0.2552
partinico_pm,cts,func,fast,setup,2.0643,2.4830,-0.4187
partinico_pm,cts,func,slow,hold,0.2919,0.3259,-0.0340
partinico_pm,cts,func,fast,hold,0.1001,0.0798,0.0203
partinico_pm,cts,shift,slow,setup,0.6821,0.7985,-0.1164
partinico_pm,cts,shift,fast,setup,3.8244,4.0140,-0.1896
partinico_pm,cts,shift,slow,hold,0.2920,0.3260,-0.0340
partinico_pm,cts,shift,fast,hold,0.1001,0.0798,0.0203
partinico_pm,grt,func,slow,setup,0.1998,0.1817,0.0181
partinico_pm,grt,func,fast,setup,2.3280,2.4830,-0.1550
partinico_pm,grt,func,slow,hold,0.3066,0.3259,-0.0193
partinico_pm,grt,func,fast,hold,0.1008,0.0798,0.0210
partinico_pm,grt,shift,slow,setup,1.0565,0.7985,0.2580
partinico_pm,grt,shift,fast,setup,3.9658,4.0140,-0.0482
partinico_pm,grt,shift,slow,hold,0.3067,0.3260,-0.0193
partinico_pm,grt,shift,fast,hold,0.1008,0.0798,0.0210
partinico_pm,route,func,slow,setup,0.1713,0.1817,-0.0104
partinico_pm,route,func,fast,setup,2.4280,2.4830,-0.0550
partinico_pm,route,func,slow,hold,0.3299,0.3259,0.0040
partinico_pm,route,func,fast,hold,0.0824,0.0798,0.0026
partinico_pm,route,shift,slow,setup,0.7302,0.7985,-0.0683
partinico_pm,route,shift,fast,setup,3.9931,4.0140,-0.0209
partinico_pm,route,shift,slow,hold,0.3301,0.3260,0.0041
partinico_pm,route,shift,fast,hold,0.0824,0.0798,0.0026
partinico_pm,flow,func,slow,setup,0.2474,0.1817,0.0657
partinico_pm,flow,func,fast,setup,2.3603,2.4830,-0.1227
partinico_pm,flow,func,slow,hold,0.3207,0.3259,-0.0052
partinico_pm,flow,func,fast,hold,0.1027,0.0798,0.0229
partinico_pm,flow,shift,slow,setup,0.9383,0.7985,0.1398
partinico_pm,flow,shift,fast,setup,3.9273,4.0140,-0.0867
partinico_pm,flow,shift,slow,hold,0.3208,0.3260,-0.0052
partinico_pm,flow,shift,fast,hold,0.1027,0.0798,0.0229
tracking_lane_pm12,place,func,slow,setup,0.4020,0.5019,-0.0999
tracking_lane_pm12,place,func,fast,setup,1.5560,1.8286,-0.2726
tracking_lane_pm12,place,func,slow,hold,0.2846,0.2805,0.0041
tracking_lane_pm12,place,func,fast,hold,0.0869,0.0706,0.0163
tracking_lane_pm12,place,shift,slow,setup,17.1564,17.1030,0.0534
tracking_lane_pm12,place,shift,fast,setup,18.6151,18.6822,-0.0671
tracking_lane_pm12,place,shift,slow,hold,0.2846,0.2805,0.0041
tracking_lane_pm12,place,shift,fast,hold,0.0869,0.0706,0.0163
tracking_lane_pm12,cts,func,slow,setup,0.6624,0.5019,0.1605
tracking_lane_pm12,cts,func,fast,setup,1.6587,1.8286,-0.1699
tracking_lane_pm12,cts,func,slow,hold,0.3069,0.2805,0.0264
tracking_lane_pm12,cts,func,fast,hold,0.0846,0.0706,0.0140
tracking_lane_pm12,cts,shift,slow,setup,17.2197,17.1030,0.1167
tracking_lane_pm12,cts,shift,fast,setup,18.6253,18.6822,-0.0569
tracking_lane_pm12,cts,shift,slow,hold,0.3069,0.2805,0.0264
tracking_lane_pm12,cts,shift,fast,hold,0.0846,0.0706,0.0140
tracking_lane_pm12,grt,func,slow,setup,0.5676,0.5019,0.0657
tracking_lane_pm12,grt,func,fast,setup,1.7245,1.8286,-0.1041
tracking_lane_pm12,grt,func,slow,hold,0.2763,0.2805,-0.0042
tracking_lane_pm12,grt,func,fast,hold,0.0737,0.0706,0.0031
tracking_lane_pm12,grt,shift,slow,setup,17.0464,17.1030,-0.0566
tracking_lane_pm12,grt,shift,fast,setup,18.6109,18.6822,-0.0713
tracking_lane_pm12,grt,shift,slow,hold,0.2763,0.2805,-0.0042
tracking_lane_pm12,grt,shift,fast,hold,0.0737,0.0706,0.0031
tracking_lane_pm12,route,func,slow,setup,0.4301,0.5019,-0.0718
tracking_lane_pm12,route,func,fast,setup,1.7761,1.8286,-0.0525
tracking_lane_pm12,route,func,slow,hold,0.2824,0.2805,0.0019
tracking_lane_pm12,route,func,fast,hold,0.0710,0.0706,0.0004
tracking_lane_pm12,route,shift,slow,setup,17.0789,17.1030,-0.0241
tracking_lane_pm12,route,shift,fast,setup,18.6748,18.6822,-0.0074
tracking_lane_pm12,route,shift,slow,hold,0.2824,0.2805,0.0019
tracking_lane_pm12,route,shift,fast,hold,0.0710,0.0706,0.0004
tracking_lane_pm12,flow,func,slow,setup,0.5717,0.5019,0.0698
tracking_lane_pm12,flow,func,fast,setup,1.7495,1.8286,-0.0791
tracking_lane_pm12,flow,func,slow,hold,0.2642,0.2805,-0.0163
tracking_lane_pm12,flow,func,fast,hold,0.0736,0.0706,0.0030
tracking_lane_pm12,flow,shift,slow,setup,17.1582,17.1030,0.0552
tracking_lane_pm12,flow,shift,fast,setup,18.6852,18.6822,0.0030
tracking_lane_pm12,flow,shift,slow,hold,0.2642,0.2805,-0.0163
tracking_lane_pm12,flow,shift,fast,hold,0.0736,0.0706,0.0030
partinico_pm12,place,func,slow,setup,-1.2153,0.1633,-1.3786
partinico_pm12,place,func,fast,setup,0.7951,2.0651,-1.2700
partinico_pm12,place,func,slow,hold,-0.5844,0.2106,-0.7950
partinico_pm12,place,func,fast,hold,-0.2436,0.0873,-0.3309
partinico_pm12,place,shift,slow,setup,0.6508,0.3285,0.3223
partinico_pm12,place,shift,fast,setup,3.6867,3.8155,-0.1288
partinico_pm12,place,shift,slow,hold,0.2010,0.2106,-0.0096
partinico_pm12,place,shift,fast,hold,0.0513,0.0873,-0.0360
partinico_pm12,cts,func,slow,setup,0.4347,0.1633,0.2714
partinico_pm12,cts,func,fast,setup,1.5853,2.0651,-0.4798
partinico_pm12,cts,func,slow,hold,0.1966,0.2106,-0.0140
partinico_pm12,cts,func,fast,hold,0.1004,0.0873,0.0131
partinico_pm12,cts,shift,slow,setup,0.6819,0.3285,0.3534
partinico_pm12,cts,shift,fast,setup,3.7205,3.8155,-0.0950
partinico_pm12,cts,shift,slow,hold,0.1967,0.2106,-0.0139
partinico_pm12,cts,shift,fast,hold,0.1004,0.0873,0.0131
partinico_pm12,grt,func,slow,setup,-0.1648,0.1633,-0.3281
partinico_pm12,grt,func,fast,setup,1.7321,2.0651,-0.3330
partinico_pm12,grt,func,slow,hold,0.1876,0.2106,-0.0230
partinico_pm12,grt,func,fast,hold,0.0966,0.0873,0.0093
partinico_pm12,grt,shift,slow,setup,0.5026,0.3285,0.1741
partinico_pm12,grt,shift,fast,setup,3.6684,3.8155,-0.1471
partinico_pm12,grt,shift,slow,hold,0.1876,0.2106,-0.0230
partinico_pm12,grt,shift,fast,hold,0.0966,0.0873,0.0093
partinico_pm12,route,func,slow,setup,0.1019,0.1633,-0.0614
partinico_pm12,route,func,fast,setup,1.9236,2.0651,-0.1415
partinico_pm12,route,func,slow,hold,0.2133,0.2106,0.0027
partinico_pm12,route,func,fast,hold,0.0867,0.0873,-0.0006
partinico_pm12,route,shift,slow,setup,0.2957,0.3285,-0.0328
partinico_pm12,route,shift,fast,setup,3.8045,3.8155,-0.0110
partinico_pm12,route,shift,slow,hold,0.2134,0.2106,0.0028
partinico_pm12,route,shift,fast,hold,0.0868,0.0873,-0.0005
partinico_pm12,flow,func,slow,setup,0.3804,0.1633,0.2171
partinico_pm12,flow,func,fast,setup,2.1637,2.0651,0.0986
partinico_pm12,flow,func,slow,hold,0.1488,0.2106,-0.0618
partinico_pm12,flow,func,fast,hold,0.0650,0.0873,-0.0223
partinico_pm12,flow,shift,slow,setup,0.5554,0.3285,0.2269
partinico_pm12,flow,shift,fast,setup,3.7759,3.8155,-0.0396
partinico_pm12,flow,shift,slow,hold,0.1489,0.2106,-0.0617
partinico_pm12,flow,shift,fast,hold,0.0649,0.0873,-0.0224
