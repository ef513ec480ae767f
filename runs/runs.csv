commit,level,stage,status,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization,cells,seconds
60450d6-dirty,rre_lane,synth,pass,,,,,,11870.84448,,22923,45
60450d6-dirty,rre_top,synth,pass,,,,,,10273.31586,,60752,82
60450d6-dirty,rre_lane,floorplan,pass,,,,,,,0.5283,22924,6
60450d6-dirty,rre_lane,ir,pass,,,,,,,,,104
60450d6-dirty,rre_lane,views_SS,pass,,,,,,,,,35
60450d6-dirty,rre_lane,views_TT,pass,,,,,,,,,33
60450d6-dirty,rre_lane,views_FF,pass,,,,,,,,,35
60450d6-dirty,rre_lane,floorplan,pass,,,,,,,0.5283,22924,5
60450d6-dirty,rre_lane,place,pass,0.0,0.0,11.4,0.099,,4272.3,0.5397,28495,214
60450d6-dirty,rre_lane,place,pass,0.0,0.0,11.4,0.099,,4272.3,0.5397,28495,201
60450d6-dirty,rre_lane,place,pass,0.0,0.0,11.4,0.099,,4272.3,0.5397,28495,210
60450d6-dirty,rre_lane,synth,pass,,,,,,11870.8445,,22923,39
60450d6-dirty,rre_lane,place,pass,0.0,0.0,11.4,0.099,,4272.3,0.5436,28495,223
60450d6-dirty,rre_top,synth,pass,,,,,,8125.7402,,49389,67
60450d6-dirty,rre_lane,synth,pass,,,,,,11870.8445,,22923,68
03ef84c-dirty,rre_lane,synth,pass,,,,,,11864.6188,,22846,41
03ef84c-dirty,rre_lane,floorplan,pass,,,,,,,0.5299,22847,7
03ef84c-dirty,rre_lane,place,pass,0.0,0.0,11.3,0.0989,,4265.0,0.5452,28410,280
03ef84c-dirty,rre_lane,scan,pass,-80.1,-258.8,11.3,,,4069.7,0.5368,23170,51
03ef84c-dirty,rre_lane,scan,pass,-55.5,-132.0,11.3,,,4069.1,0.5368,23166,53
03ef84c-dirty,rre_lane,cts,fail,,,,,,,,,28
03ef84c-dirty,rre_lane,cts,fail,,,,,,,,,191
03ef84c-dirty,rre_lane,scan,pass,-55.5,-132.0,11.3,,,4069.1,0.5368,23166,47
03ef84c-dirty,rre_lane,cts,fail,,,,,,,,,169
18c4063-dirty,rre_lane,cts,fail,,,,,,,,,519
18c4063-dirty,rre_lane,cts,pass,-0.3,-0.3,-34.1,,,4708.5,0.5641,27701,620
03ef84c-dirty,rre_top,floorplan,pass,,,,,,9614.9,0.6447,60576,542
03ef84c-dirty,rre_top,place,pass,0.0,0.0,21.3,0.193,,10325.4,0.6476,68427,634
03ef84c-dirty,rre_top,ir,pass,,,,,,,,,857
b0c2e59-dirty,rre_lane,grt,fail,,,,,,,,,873
1fb0a0d-dirty,rre_lane,grt,fail,,,,,,,,,1033
8cc5b0d-dirty,rre_lane,place,pass,0.0,0.0,11.5,0.0993,,4265.5,0.5452,28395,261
8cc5b0d-dirty,rre_lane,scan,pass,0.0,0.0,11.5,,,4069.2,0.5368,23148,46
8cc5b0d-dirty,rre_lane,cts,pass,0.0,0.0,9.5,,,4665.0,0.5622,28437,583
8cc5b0d-dirty,rre_lane,grt,pass,0.0,0.0,3.5,0,,4744.2,0.5656,29414,696
dd23259,rre_lane,route,fail,,,,,,,,,1
dd23259-dirty,rre_lane,place,pass,0.0,0.0,11.5,0.0993,,4265.5,0.5452,28395,227
dd23259-dirty,rre_lane,scan,pass,0.0,0.0,11.5,,,4069.2,0.5368,23148,51
dd23259-dirty,rre_top,synth,pass,,,,,,8125.7402,,49389,73
dd23259-dirty,rre_lane,cts,pass,0.0,0.0,9.9,,,4493.1,0.5549,27359,378
dd23259-dirty,rre_top,floorplan,pass,,,,,,9614.9,0.6447,60576,528
dd23259-dirty,rre_lane,cts,pass,0.0,0.0,9.7,,,4492.7,0.5549,27353,399
dd23259-dirty,rre_top,place,pass,0.0,0.0,21.3,0.193,,10325.4,0.6476,68427,630
dd23259-dirty,rre_lane,cts,pass,0.0,0.0,9.8,,,4448.2,0.553,26749,441
cef35d3-dirty,rre_top,scan,pass,0.0,0.0,21.3,,,9831.5,0.6469,53389,122
cef35d3-dirty,rre_lane,synth,pass,,,,,,11864.6188,,22846,16
cef35d3-dirty,rre_lane,floorplan,pass,,,,,,,0.5299,22847,2
cef35d3-dirty,rre_top,synth,pass,,,,,,8125.7402,,49389,26
cef35d3-dirty,rre_lane,place,pass,0.0,0.0,11.5,0.0993,,4265.5,0.5452,28395,97
cef35d3-dirty,rre_lane,scan,pass,0.0,0.0,11.5,,,4069.2,0.5368,23148,19
cef35d3-dirty,rre_lane,cts,pass,0.0,0.0,9.8,,,4458.2,0.5534,26887,186
cef35d3-dirty,rre_lane,grt,pass,0.0,0.0,2.2,0,,4526.3,0.5563,27749,327
5f2f553-dirty,rre_lane,route,pass,,,,,0,,,,1626
5f2f553-dirty,rre_lane,final,fail,,,,,,,,,11
5f2f553-dirty,rre_lane,final,pass,-14.0,-56.1,4.0,,,4526.3,0.5563,27749,66
5f2f553-dirty,rre_lane,views_SS,pass,,,,,,,,,37
5f2f553-dirty,rre_lane,views_TT,pass,,,,,,,,,39
5f2f553-dirty,rre_lane,views_FF,pass,,,,,,,,,45
5f2f553-dirty,rre_lane,gds,pass,,,,,,,,,8
5f2f553-dirty,rre_top,floorplan,pass,,,,,,9614.1,0.6444,60548,291
5f2f553-dirty,rre_top,place,pass,-284.7,-5964.9,24.4,0.194,,10375.4,0.6476,68666,332
5f2f553-dirty,rre_top,scan,pass,-289.3,-5906.0,24.3,,,9883.5,0.6469,53595,93
5f2f553-dirty,rre_top,scan,pass,-289.3,-5906.0,24.3,,,9883.5,0.6469,53595,101
5f2f553-dirty,rre_top,cts,fail,,,,,,,,,36
5f2f553-dirty,rre_top,cts,fail,,,,,,,,,200
5f2f553-dirty,rre_lane,cts,pass,0.0,0.0,9.7,,,4481.9,0.5544,27212,137
708f733-dirty,rre_lane,grt,pass,0.0,0.0,1.8,0,,4564.1,0.5579,28291,240
708f733-dirty,rre_top,floorplan,pass,,,,,,9614.1,0.6444,60548,270
708f733-dirty,rre_top,place,pass,-284.7,-5964.9,24.4,0.194,,10375.4,0.6476,68666,345
708f733-dirty,rre_top,scan,pass,-289.3,-5906.0,24.3,,,9883.5,0.6469,53595,103
708f733-dirty,rre_lane,route,pass,,,,,0,,,,1670
708f733-dirty,rre_lane,eco,fail,,,,,,,,,5
708f733-dirty,rre_top,cts,fail,,,,,,,,,1441
876a568-dirty,rre_top,cts,pass,-347.2,-23277.3,-105.5,,,11661.1,0.6543,70104,1036
876a568-dirty,rre_lane,eco,pass,,,,,0,,,,1841
876a568-dirty,rre_lane,final,pass,0.0,0.0,-6.5,,,4576.2,0.5585,28456,78
876a568-dirty,rre_lane,views_SS,pass,,,,,,,,,40
876a568-dirty,rre_lane,views_TT,pass,,,,,,,,,45
876a568-dirty,rre_lane,views_FF,pass,,,,,,,,,42
876a568-dirty,rre_lane,gds,pass,,,,,,,,,8
876a568-dirty,rre_lane,grt,pass,0.0,0.0,10.0,0,,4585.3,0.5588,28467,381
876a568-dirty,rre_lane,grt,fail,,,,,,,,,123
876a568-dirty,rre_lane,grt,pass,0.0,0.0,10.0,0,,4573.0,0.5583,28297,302
876a568-dirty,rre_top,grt,fail,,,,,,,,,1876
e280ca0-dirty,rre_lane,route,pass,,,,,0,,,,1603
e280ca0-dirty,rre_lane,eco,pass,,,,,0,,,,2059
e280ca0-dirty,rre_lane,final,pass,0.0,0.0,1.7,,,4594.5,0.5592,28592,65
e280ca0-dirty,rre_lane,views_SS,pass,,,,,,,,,35
e280ca0-dirty,rre_lane,views_TT,pass,,,,,,,,,36
e280ca0-dirty,rre_lane,views_FF,pass,,,,,,,,,36
e280ca0-dirty,rre_lane,gds,pass,,,,,,,,,7
e9fc11f-dirty,rre_top,floorplan,pass,,,,,,9614.1,0.6444,60548,266
e9fc11f-dirty,rre_top,place,pass,-305.7,-6345.6,24.9,0.194,,10372.7,0.6476,68604,314
e9fc11f-dirty,rre_top,scan,pass,0.0,0.0,25.2,,,9892.6,0.647,53731,54
e9fc11f-dirty,rre_top,tree,pass,,,,,,,,,750
e9fc11f-dirty,rre_top,cts,pass,-116.6,-7761.2,-67.5,,,12125.0,0.6563,73680,728
6852113-dirty,rre_top,grt,pass,-132.0,-4275.9,-49.4,0,,12117.9,0.6563,73473,1123
6852113-dirty,rre_top,mend,fail,,,,,,,,,196
9537e83-dirty,rre_top,mend,fail,,,,,,,,,353
9537e83-dirty,rre_top,mend,fail,,,,,,,,,371
aaed49a-dirty,rre_top,mend,pass,-176.4,-6400.2,-32.1,0,,12345.7,0.6572,76598,373
aaed49a-dirty,rre_top,route,fail,,,,,,,,,1
1518443,rre_top,mend,pass,-75.0,-1877.3,-20.9,0,,10845.2,0.6509,63698,1160
82cd945,rre_top,route,fail,,,,,,,,,3600
f1abb02,rre_top,tree,pass,,,,,,,,,307
f1abb02-dirty,rre_top,cts,pass,-47.8,-4838.6,-41.1,,,10676.4,0.6502,61384,443
f1abb02-dirty,rre_top,grt,pass,-89.4,-10413.5,-73.2,0,,10698.8,0.6503,61505,532
f1abb02-dirty,rre_top,mend,pass,-65.7,-7825.1,-20.5,0,,10867.1,0.651,63796,701
f1abb02-dirty,rre_top,route,fail,,,,,,,,,3810
c4f734d-dirty,rre_top,route,pass,,,,,44,,,,3482
c4f734d-dirty,rre_top,final,pass,-11.7,-121.4,-19.4,,,10867.1,0.651,63796,430
c4f734d-dirty,rre_top,gds,pass,,,,,,,,,33
d7792c9-dirty,rre_top,tree,pass,,,,,,,,,553
d7792c9-dirty,rre_top,cts,pass,-53.4,-7265.1,3.7,,,10865.8,0.651,61400,711
d7792c9-dirty,rre_top,grt,pass,-112.9,-23346.3,-24.4,0,,10896.3,0.6512,61532,1170
3a6ac42-dirty,rre_top,mend,pass,-117.7,-20878.2,-22.5,0,,11064.5,0.6519,63765,702
f07ada2,rre_top,eco,fail,,,,,,,,,163
6bdb9b4,rre_lane,synth,pass,,,,,,11864.6188,,22846,22
6bdb9b4-dirty,rre_lane,floorplan,pass,,,,,,,0.5299,22847,3
6bdb9b4-dirty,rre_top,synth,pass,,,,,,8155.4834,,49547,36
6bdb9b4-dirty,rre_lane,place,pass,0.0,0.0,11.5,0.0993,,4265.5,0.5452,28395,116
6bdb9b4-dirty,rre_lane,scan,pass,0.0,0.0,11.5,,,4069.2,0.5368,23148,23
6bdb9b4-dirty,rre_top,synth,pass,,,,,,8157.2184,,49550,36
6bdb9b4-dirty,rre_lane,cts,pass,0.0,0.0,9.7,,,4481.9,0.5544,27212,186
6bdb9b4-dirty,rre_lane,grt,pass,0.0,0.0,10.0,0,,4573.0,0.5583,28297,348
4ced75a-dirty,rre_lane,route,pass,,,,,0,,,,1935
bbd97a0-dirty,rre_lane,eco,pass,,,,,0,,,,2259
bbd97a0-dirty,rre_lane,final,pass,0.0,0.0,1.7,,,4595.9,0.5593,28608,76
bbd97a0-dirty,rre_lane,views_SS,pass,,,,,,,,,53
bbd97a0-dirty,rre_lane,views_TT,pass,,,,,,,,,59
bbd97a0-dirty,rre_lane,gds,pass,,,,,,,,,9
bbd97a0-dirty,rre_lane,views_FF,pass,,,,,,,,,50
f4ec69f-dirty,rre_top,floorplan,pass,,,,,,9645.8,0.6446,60709,347
f4ec69f-dirty,rre_top,place,pass,-281.3,-6329.8,21.4,0.195,,10409.2,0.6478,68797,370
f4ec69f-dirty,rre_top,scan,pass,0.0,0.0,21.4,,,9926.3,0.6471,53882,63
e35a831,rre_top,tree,pass,,,,,,,,,408
e35a831-dirty,rre_top,cts,pass,-25.0,-3220.7,-38.5,,,10793.4,0.6507,62807,698
e35a831-dirty,rre_top,grt,pass,-39.0,-3373.6,-62.1,0,,10814.0,0.6508,62922,787
e35a831-dirty,rre_top,mend,fail,,,,,,,,,806
e35a831-dirty,rre_top,mend,pass,-35.8,-2303.3,-43.2,0,,10994.8,0.6516,65367,792
e35a831-dirty,rre_lane,eco,pass,,,,,0,,,,2456
e35a831-dirty,rre_lane,final,pass,0.0,0.0,-3.3,,,4599.7,0.5595,28649,85
e35a831-dirty,rre_lane,views_SS,pass,,,,,,,,,45
e35a831-dirty,rre_lane,views_TT,pass,,,,,,,,,44
e35a831-dirty,rre_lane,views_FF,pass,,,,,,,,,42
e35a831-dirty,rre_lane,gds,pass,,,,,,,,,8
240dd18-dirty,rre_lane,touch,fail,,,,,,,,,99
240dd18-dirty,rre_lane,touch,fail,,,,,,,,,88
db5a2cc,rre_top,route,pass,,,,,34,,,,3943
f1b9822,rre_lane,eco,pass,,,,,0,,,,2759
f1b9822-dirty,rre_lane,touch,fail,,,,,,,,,433
df292c1-dirty,rre_lane,touch,fail,,,,,,,,,2594
df292c1-dirty,rre_lane,touch,fail,,,,,,,,,72
df292c1-dirty,rre_lane,touch,pass,0.0,0.0,3.3,,,4599.7,0.5595,28649,88
f250288-dirty,rre_lane,final,pass,0.0,0.0,3.3,,,4599.7,0.5595,28649,84
f250288-dirty,rre_lane,views_SS,pass,,,,,,,,,45
f250288-dirty,rre_lane,views_TT,pass,,,,,,,,,48
f250288-dirty,rre_lane,views_FF,pass,,,,,,,,,45
f250288-dirty,rre_lane,gds,pass,,,,,,,,,10
bb67b16,rre_top,floorplan,pass,,,,,,9645.8,0.6446,60709,325
bb67b16-dirty,rre_top,place,pass,-296.8,-6554.1,21.7,0.194,,10408.5,0.6478,68772,352
bb67b16-dirty,rre_top,scan,pass,0.0,0.0,21.7,,,9928.9,0.6471,53879,59
bb67b16-dirty,rre_top,tree,pass,,,,,,,,,469
4f1fa3a,rre_top,cts,pass,-11.7,-116.1,-36.1,,,10752.6,0.6506,62346,434
4f1fa3a-dirty,rre_top,grt,pass,-37.3,-1802.2,-57.2,0,,10768.8,0.6506,62408,419
4f1fa3a-dirty,rre_top,mend,pass,-31.3,-592.3,-51.6,0,,10927.2,0.6513,64526,403
4f1fa3a-dirty,rre_top,route,pass,,,,,5226,,,,2570
4f1fa3a-dirty,rre_top,eco,pass,,,,,57,,,,4228
4f1fa3a-dirty,rre_top,final,pass,-71.5,-2973.7,-6.1,,,11116.8,0.6521,66416,510
4f1fa3a-dirty,rre_top,gds,pass,,,,,,,,,37
4a22b0c,rre_top,eco,pass,,,,,38,,,,4484
4a22b0c-dirty,rre_top,touch,pass,-1348.5,-8090.5,-3.1,,,11116.8,0.6521,66416,238
4a22b0c-dirty,rre_top,final,pass,0.0,0.0,-3.1,,,11116.8,0.6521,66416,422
4a22b0c-dirty,rre_top,gds,pass,,,,,,,,,34
c9a7c34,rre_top,patch,fail,,,,,,,,,143
d01ba7c,rre_top,patch,fail,,,,,,,,,429
52781c1,rre_top,patch,pass,,,,,7,,,,3352
2b46464,rre_top,final,pass,0.0,0.0,-9.5,,,11118.9,0.6521,66450,497
2b46464-dirty,rre_top,gds,pass,,,,,,,,,47
2b46464-dirty,rre_top,patch,pass,,,,,1,,,,3091
2b46464-dirty,rre_top,final,pass,-3.4,-8.0,1.4,,,11118.9,0.6521,66450,532
2b46464-dirty,rre_top,gds,pass,,,,,,,,,36
9a8fb76,rre_top,retouch,pass,0.0,0.0,2.0,,,11118.9,0.6521,66450,121
9a8fb76-dirty,rre_top,final,pass,0.0,0.0,2.0,,,11118.9,0.6521,66450,482
9a8fb76-dirty,rre_top,gds,pass,,,,,,,,,38
5d8b09c,rre_lane,views_SS,fail,,,,,,,,,39
a5ce1f1,rre_lane,views_SS,pass,,,,,,,,,100
a5ce1f1-dirty,rre_top,place,pass,-276.4,-6692.5,21.8,0.195,,10443.8,0.6479,69229,485
a5ce1f1-dirty,rre_top,scan,pass,0.0,0.0,21.8,,,9960.5,0.6472,54324,78
a5ce1f1-dirty,rre_lane,views_FF,pass,,,,,,,,,126
a5ce1f1-dirty,rre_top,tree,pass,,,,,,,,,514
a5ce1f1-dirty,rre_top,cts,pass,-65.7,-14610.3,-20.5,,,10849.6,0.651,63310,968
a5ce1f1-dirty,rre_top,grt,fail,,,,,,,,,372
7438500,rre_lane,views_SS,pass,,,,,,,,,149
7438500-dirty,rre_lane,views_TT,pass,,,,,,,,,131
7438500-dirty,rre_lane,views_FF,pass,,,,,,,,,123
eb2edfe-dirty,rre_top,place,pass,-295.5,-6889.0,22.3,0.193,,10531.3,0.6483,70244,316
eb2edfe-dirty,rre_top,scan,pass,0.0,0.0,22.3,,,10061.4,0.6477,55403,60
eb2edfe-dirty,rre_top,tree,pass,,,,,,,,,394
eb2edfe-dirty,rre_top,cts,pass,-21.3,-747.1,-18.7,,,10868.7,0.651,63699,558
eb2edfe-dirty,rre_top,grt,pass,-22.5,-131.7,-64.2,0,,10893.1,0.6511,63799,723
eb2edfe-dirty,rre_top,mend,fail,,,,,,,,,489
cbf2334,rre_top,floorplan,pass,,,,,,9645.8,0.6446,60709,274
cbf2334-dirty,rre_top,place,pass,-295.5,-6889.0,22.3,0.193,,10531.3,0.6483,70244,437
cbf2334-dirty,rre_top,scan,pass,0.0,0.0,22.3,,,10061.4,0.6477,55403,59
cbf2334-dirty,rre_top,tree,pass,,,,,,,,,419
cbf2334-dirty,rre_top,cts,pass,-21.3,-747.1,-18.7,,,10868.7,0.651,63699,522
cbf2334-dirty,rre_top,grt,pass,-22.5,-131.7,-64.2,0,,10893.1,0.6511,63799,712
cbf2334-dirty,rre_top,mend,pass,-31.4,-1282.7,-59.0,0,,11083.5,0.6519,66331,574
cbf2334-dirty,rre_top,ir,pass,,,,,,,,,438
8bfc923,rre_top,route,pass,,,,,5482,,,,2838
8bfc923-dirty,rre_top,eco,pass,,,,,48,,,,5834
8bfc923-dirty,rre_top,touch,pass,-1380.8,-42747.2,2.0,,,11281.6,0.6528,68365,317
dffd126,rre_top,patch,pass,,,,,2358,,,,6804
dffd126-dirty,rre_top,retouch,pass,-1301.2,-6505.8,2.0,,,11282.1,0.6528,68372,162
dffd126-dirty,rre_top,final,pass,0.0,0.0,2.0,,,11282.1,0.6528,68372,498
dffd126-dirty,rre_top,gds,pass,,,,,,,,,36
2e9bef1,rre_top,patch,pass,,,,,2238,,,,5526
2e9bef1-dirty,rre_top,retouch,pass,0.0,0.0,2.1,,,11282.1,0.6528,68372,118
2e9bef1-dirty,rre_top,final,pass,0.0,0.0,2.1,,,11282.1,0.6528,68372,414
2e9bef1-dirty,rre_top,gds,pass,,,,,,,,,36
c333a21,rre_top,patch,pass,,,,,25,,,,2685
c333a21-dirty,rre_top,retouch,pass,-1301.7,-6508.0,2.0,,,11282.1,0.6528,68372,171
c333a21-dirty,rre_top,final,pass,0.0,0.0,2.0,,,11282.1,0.6528,68372,548
c333a21-dirty,rre_top,gds,pass,,,,,,,,,42
678c435,rre_lane,synth,pass,,,,,,11864.6188,,22846,18
678c435-dirty,rre_lane,floorplan,pass,,,,,,,0.5299,22847,3
678c435-dirty,rre_top,synth,pass,,,,,,8157.2184,,49550,28
678c435-dirty,rre_lane,place,pass,0.0,0.0,11.5,0.0993,,4265.5,0.5452,28395,97
678c435-dirty,rre_lane,scan,pass,0.0,0.0,11.5,,,4069.2,0.5368,23148,19
678c435-dirty,rre_lane,cts,pass,0.0,0.0,9.7,,,4481.9,0.5544,27212,143
9013d0f-dirty,rre_lane,grt,pass,0.0,0.0,10.0,0,,4573.0,0.5583,28297,241
fd50652-dirty,rre_lane,route,pass,,,,,0,,,,1609
8d435f1-dirty,rre_lane,eco,pass,,,,,0,,,,2353
8d435f1-dirty,rre_lane,touch,pass,0.0,0.0,3.3,,,4599.7,0.5595,28649,67
8d435f1-dirty,rre_lane,final,pass,0.0,0.0,3.3,,,4599.7,0.5595,28649,68
8d435f1-dirty,rre_lane,gds,pass,,,,,,,,,10
8d435f1-dirty,rre_lane,views_FF,pass,,,,,,,,,128
8d435f1-dirty,rre_lane,views_SS,pass,,,,,,,,,128
8d435f1-dirty,rre_top,floorplan,pass,,,,,,9645.8,0.6446,60709,334
8d435f1-dirty,rre_top,place,pass,-295.5,-6889.0,22.3,0.193,,10531.3,0.6483,70244,383
8d435f1-dirty,rre_lane,views_TT,pass,,,,,,,,,130
8d435f1-dirty,rre_top,scan,pass,0.0,0.0,22.3,,,10061.4,0.6477,55403,65
8d435f1-dirty,rre_top,tree,pass,,,,,,,,,419
8d435f1-dirty,rre_top,cts,pass,-21.3,-747.1,-18.7,,,10868.7,0.651,63699,522
e273d22,rre_top,grt,pass,-22.5,-131.7,-64.2,0,,10893.1,0.6511,63799,865
e273d22-dirty,rre_top,mend,pass,-31.4,-1282.7,-59.0,0,,11083.5,0.6519,66331,668
e7aa983-dirty,rre_top,route,pass,,,,,5482,,,,3375
e7aa983-dirty,rre_top,eco,pass,,,,,48,,,,5609
e7aa983-dirty,rre_top,touch,pass,-1380.8,-42747.2,2.0,,,11281.6,0.6528,68365,314
e7aa983-dirty,rre_top,patch,pass,,,,,25,,,,3112
e7aa983-dirty,rre_top,retouch,pass,0.0,0.0,2.0,,,11282.1,0.6528,68372,181
e7aa983-dirty,rre_top,final,pass,0.0,0.0,2.0,,,11282.1,0.6528,68372,625
e7aa983-dirty,rre_top,gds,pass,,,,,,,,,48
e7aa983-dirty,rre_top,abstract,pass,,,,,,,,,37
b994d05,rre_top,views_TT,pass,,,,,,,,,614
b994d05-dirty,rre_top,views_SS,pass,,,,,,,,,624
b994d05-dirty,rre_top,views_FF,pass,,,,,,,,,615
9de77d9-dirty,rre_top_eco,synth,pass,,,,,,8156.8393,,49603,54
275d7b8-dirty,rre_top_eco,route,fail,,,,,,,,,2820
1405b77-dirty,rre_top_eco,route,pass,,,,,30,,,,2377
1405b77-dirty,rre_top_eco,final,pass,-31.6,-31.6,2.0,,,11284.3,0.6528,68397,504
1405b77-dirty,rre_top_eco,gds,pass,,,,,,,,,37
4072bf1-dirty,rre_top_eco,touch,pass,0.0,0.0,2.0,,,11284.3,0.6528,68397,145
4072bf1-dirty,rre_top_eco,final,pass,0.0,0.0,2.0,,,11284.3,0.6528,68397,521
4072bf1-dirty,rre_top_eco,gds,pass,,,,,,,,,44
fbe0378,rre_top,abstract,pass,,,,,,,,,24
fbe0378-dirty,rre_top,views_SS,pass,,,,,,,,,475
fbe0378-dirty,rre_top,views_TT,pass,,,,,,,,,480
fbe0378-dirty,rre_top,views_FF,pass,,,,,,,,,484
86341fe-dirty,rre_top_eco,route,fail,,,,,,,,,1043
a3dbe28-dirty,rre_top_eco,route,fail,,,,,,,,,1322
73a8d7a-dirty,rre_top_eco,route,pass,,,,,0,,,,2800
73a8d7a-dirty,rre_top_eco,touch,pass,-1258.0,-60151.1,2.0,,,11284.3,0.6528,68397,174
7610f47,rre_top_eco,final,pass,0.0,0.0,2.0,,,11284.3,0.6528,68397,598
7610f47-dirty,rre_top_eco,gds,pass,,,,,,,,,51
7610f47-dirty,rre_top,abstract,pass,,,,,,,,,42
7610f47-dirty,rre_top,views_SS,pass,,,,,,,,,748
7610f47-dirty,rre_top,views_TT,pass,,,,,,,,,583
00b5cfc-dirty,rre_top,views_FF,pass,,,,,,,,,573
