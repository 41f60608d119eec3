layer,name,old_polygons,new_polygons,polygons_added,polygons_removed,area_added_um2,area_removed_um2,old_texts,new_texts,texts_added,texts_removed,changed
1/0,well drawing,829,829,0,0,0.000000,0.000000,0,0,0,0,no
1/251,well pin,0,0,0,0,0.000000,0.000000,170306,170306,0,0,no
2/0,fin drawing,16570,16570,0,0,0.000000,0.000000,0,0,0,0,no
7/0,Gate drawing,3727,3727,0,0,0.000000,0.000000,0,0,0,0,no
10/0,GCut drawing,171139,171139,0,0,0.000000,0.000000,0,0,0,0,no
11/0,Active drawing,412176,412176,0,0,0.000000,0.000000,136,136,0,0,no
12/0,Nselect drawing,3,3,0,0,0.000000,0.000000,0,0,0,0,no
13/0,Pselect drawing,3,3,0,0,0.000000,0.000000,0,0,0,0,no
16/0,LIG drawing,648039,648039,0,0,0.000000,0.000000,0,0,0,0,no
17/0,LISD drawing,1740163,1740163,0,0,0.000000,0.000000,0,0,0,0,no
18/0,V0 drawing,3159947,3159947,0,0,0.000000,0.000000,0,0,0,0,no
19/0,M1 drawing,868259,868259,0,0,0.000000,0.000000,0,0,0,0,no
19/251,M1 pin,0,0,0,0,0.000000,0.000000,635660,635660,0,0,no
21/0,V1 drawing,2809642,2809646,62,58,0.020088,0.018792,0,0,0,0,yes
20/0,M2 drawing,384138,384159,140,119,0.110736,0.931950,0,0,0,0,yes
20/251,M2 pin,0,0,0,0,0.000000,0.000000,76824,76824,0,0,no
25/0,V2 drawing,430580,430576,146,150,0.047304,0.048600,0,0,0,0,yes
30/0,M3 drawing,214017,214132,185,70,2.177370,0.642132,0,0,0,0,yes
35/0,V3 drawing,153559,153798,255,16,0.110160,0.006912,0,0,0,0,yes
40/0,M4 drawing,101122,101225,112,9,5.125536,0.135264,0,0,0,0,yes
40/251,M4 pin,174,174,0,0,0.000000,0.000000,0,0,0,0,no
40/2,M4 label,0,0,0,0,0.000000,0.000000,174,174,0,0,no
45/0,V4 drawing,120138,120138,0,0,0.000000,0.000000,0,0,0,0,no
50/0,M5 drawing,27672,27672,0,0,0.000000,0.000000,0,0,0,0,no
50/251,M5 pin,578,578,0,0,0.000000,0.000000,0,0,0,0,no
50/2,M5 label,0,0,0,0,0.000000,0.000000,578,578,0,0,no
55/0,V5 drawing,48839,48839,0,0,0.000000,0.000000,0,0,0,0,no
60/0,M6 drawing,14432,14432,0,0,0.000000,0.000000,0,0,0,0,no
65/0,V6 drawing,96178,96178,0,0,0.000000,0.000000,0,0,0,0,no
70/0,M7 drawing,5007,5007,0,0,0.000000,0.000000,0,0,0,0,no
75/0,V7 drawing,209398,209398,0,0,0.000000,0.000000,0,0,0,0,no
80/0,M8 drawing,42,42,0,0,0.000000,0.000000,0,0,0,0,no
85/0,V8 drawing,389844,389844,0,0,0.000000,0.000000,0,0,0,0,no
90/0,M9 drawing,78,78,0,0,0.000000,0.000000,0,0,0,0,no
90/251,M9 pin,78,78,0,0,0.000000,0.000000,0,0,0,0,no
90/2,M9 label,0,0,0,0,0.000000,0.000000,2,2,0,0,no
88/0,SDT drawing,1887867,1887867,0,0,0.000000,0.000000,0,0,0,0,no
97/0,SLVT drawing,5440,5440,0,0,0.000000,0.000000,0,0,0,0,no
98/0,LVT drawing,4887,4887,0,0,0.000000,0.000000,0,0,0,0,no
100/0,BOUNDARY drawing,1,1,0,0,0.000000,0.000000,0,0,0,0,no
3/251,P_SUB pin,0,0,0,0,0.000000,0.000000,170306,170306,0,0,no
235/0,DIEAREA,1,1,0,0,0.000000,0.000000,0,0,0,0,no
31/0,PLACEMENT_BLK,4,4,0,0,0.000000,0.000000,0,0,0,0,no
32/0,REGIONS,3,3,0,0,0.000000,0.000000,0,0,0,0,no
