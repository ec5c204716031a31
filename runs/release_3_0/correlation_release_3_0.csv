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
