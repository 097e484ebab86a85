run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
trial synthesis,synthesis,-137.9,,,,,15689.7
trial placement,global placement,45.4,,,,,
cts_a,cts,12.2,0,10.0,,,
cts_b,cts,14.5,0,10.0,,,
cts_c,cts,35.5,0,10.0,,,
cts_d,cts,27.7,0,10.1,,,
grt_a,global route,40.6,0,10.4,8,,17524
grt_b,global route,40.7,0,,8,,17521
grt_c,global route,54.7,0,,0,,17525
route_a,detailed route,,,,0,678,
layout_a,GDS,40.4,0,10.1,0,0,17508
layout_b,GDS,35.0,0,3.4,0,0,17570
layout_c,GDS,45.1,0,0.5,0,0,17539
layout_d,GDS,60.0,0,4.8,0,0,17519
signoff,sign-off (layout_d),66.0,0,4.9,0,0,17354.6
layout_e,GDS,37.3,0,0.7,0,0,17979
full_e,sign-off (layout_e),47.6,0,2.4,0,0,17814.5
reshape_a,detailed route,26.2,0,10.3,424,107,
reshape_b,detailed route,25.7,0,10.3,404,99,
reshape_c,GDS,51.9,0,4.6,771,0,17596
reshape_d,GDS,36.1,0,3.6,790,0,17597
reshape_e,GDS,31.7,0,3.8,766,0,17592
reshape_e quick sign-off,sign-off slack and limits (reshape_e),46.0,0,4.7,0,0,
reshape_f,GDS,30.6,0,9.0,1,0,17996
reshape_full_a,sign-off (reshape_f),42.9,0,10.5,0,0,17837.7
sign-off base (release 099565a),sign-off (layout_e),47.6,0,2.4,0,0,17814.5
sign-off reshape (release 099565a),sign-off (reshape_f),42.9,0,10.5,0,0,17837.7
sign-off reshape (release 1ce657b),sign-off (reshape_f),42.9,0,10.5,0,0,17837.7
layout_f,GDS,53.4,0,,2,0,
full_f,sign-off (layout_f),62.3,0,12.0,0,0,18052.4
layout_g,GDS,57.4,0,,2,0,
reshape_g,GDS,47.7,0,0.2,1,0,
full_g,sign-off (layout_g),61.8,0,10.9,0,0,18059.3
reshape_full_g,sign-off (reshape_g),52.5,0,4.7,0,0,18058.8
sign-off base (release f5acd3a),sign-off (layout_g),61.8,0,10.9,0,0,18059.3
sign-off reshape (release f5acd3a),sign-off (reshape_g),52.5,0,4.7,0,0,18058.8
sign-off base (release 7b306b7),sign-off (layout_g),61.8,0,10.9,0,0,18059.3
sign-off reshape (release 7b306b7),sign-off (reshape_g),52.5,0,4.7,0,0,18058.8
functional_a,detailed route (stopped after its first pass),,,,,102489,
functional_b,GDS,,,,,0,
functional_c,GDS,,,,,0,
functional_d,GDS,,,,,0,
dev_eco,sign-off (functional_d base),61.8,0,10.9,,,18059.3
dev_reshape_eco,sign-off (functional_d reshape),52.5,0,4.7,,,18058.8
sign-off base (release 51c9f5f),sign-off (layout_g),61.8,0,10.9,0,0,18059.3
sign-off reshape (release 51c9f5f),sign-off (reshape_g),52.5,0,4.7,0,0,18058.8
sign-off eco (release 51c9f5f),sign-off (functional_d base),61.8,0,10.9,0,0,18059.3
sign-off reshape_eco (release 51c9f5f),sign-off (functional_d reshape),52.5,0,4.7,0,0,18058.8
fast_a placement,global placement (1 GHz),-18.0,-46.1,,,,
fast_a,GDS (1 GHz),26.5,0,,1,0,18274
fast_a timing,sign-off timing only (fast_a),30.8,0,7.3,0,0,
fast_b placement,global placement (1 GHz),36.5,0,,,,
fast_b,GDS (1 GHz),28.1,0,,1,0,18245
fast_b sign-off,sign-off stopped (fast_b; slew failed),35.0,0,2.6,0,0,
fast_reshape_b sign-off,sign-off stopped (fast_reshape_b),22.0,0,7.1,0,0,
fast_c,GDS (1 GHz),18.1,0,,,0,
fast_c sign-off,sign-off stopped (fast_c; slew and hold failed),,,-3.3,0,0,
fast_d,GDS (1 GHz; routed slew over),,,,,0,
fast_e,GDS (1 GHz; slew ECO),28.1,0,,1,0,18245
full_fast_e,sign-off (fast_e),35.0,0,2.6,0,0,18080.5
fast_reshape_full_e,sign-off (fast_reshape_e),24.9,0,6.8,0,0,18108.8
sign-off base (release 4ad2481),sign-off (layout_g),61.8,0,10.9,0,0,18059.3
sign-off reshape (release 4ad2481),sign-off (reshape_g),52.5,0,4.7,0,0,18058.8
sign-off eco (release 4ad2481),sign-off (functional_d base),61.8,0,10.9,0,0,18059.3
sign-off reshape_eco (release 4ad2481),sign-off (functional_d reshape),52.5,0,4.7,0,0,18058.8
sign-off fast (release 4ad2481),sign-off (fast_e),35.0,0,2.6,0,0,18080.5
sign-off fast_reshape (release 4ad2481),sign-off (fast_reshape_e),24.9,0,6.8,0,0,18108.8
compact_a,global placement,67.2,0,,,,10816
compact_a,global route,22.6,0,,0,,
compact_a,detailed route,20.7,0,0.7,0,0,
sign-off compact_a (dev),sign-off (compact_a),40.6,0,2.6,0,0,10874.0
compact_b,hold ECO,20.7,0,13.1,0,0,
sign-off compact_b (dev --record),sign-off (compact_b),40.6,0,12.3,0,0,10874.9
fast_free (trial),detailed route,20.0,0,,0,,
low_power_b,detailed route,43.9,0,12.8,0,0,
low_power_c,detailed route,,,,0,0,
low_power_d,hold ECO,33.4,0,10.3,0,0,10344
sign-off low_power_d (dev --record),sign-off (low_power_d),33.4,0,10.3,0,0,10344
release 1.5 rss_low_power,sign-off (release),33.4,0,10.3,0,0,10344
fix_a reshape_eco (margin 6 ps),functional patch,,,6.56,,,
fix_a 1 GHz reshape,shift ECO,,,9.86,0,,
sign-off fix_a rss_eco (margin 0),sign-off (electrical failed: scan_en port),61.8,0,10.9,0,0,10943
fix_b rss_eco,sign-off (dev --record),61.8,0,11.0,0,0,10943
fix_b rss_fast,sign-off (dev --record),32.6,0,11.6,0,0,10995
fix_b rss_fast_reshape,sign-off (dev --record),18.6,0,11.3,0,0,11006
fix_b rss_compact,sign-off (dev --record),43.6,0,12.9,0,0,10849
fix_b rss_low_power,sign-off (dev --record),56.6,0,9.1,0,0,10277
release 1.6 rss_eco,sign-off (release),61.8,0,11.0,0,0,10943
release 1.6 rss_reshape_eco,sign-off (release),52.5,0,4.8,0,0,10943
release 1.6 rss_fast,sign-off (release),32.6,0,11.6,0,0,10995
release 1.6 rss_fast_reshape,sign-off (release),18.6,0,11.3,0,0,11006
release 1.6 rss_compact,sign-off (release),43.6,0,12.9,0,0,10849
release 1.6 rss_low_power,sign-off (release),56.6,0,9.1,0,0,10277
all_eight rss,sign-off (make signoff --record),61.8,0,10.9,0,0,10943
all_eight rss_reshape,sign-off (make signoff --record),52.5,0,4.7,0,0,10943
all_eight rss_eco,sign-off (make signoff --record),61.8,0,11.0,0,0,10943
all_eight rss_reshape_eco,sign-off (make signoff --record),52.5,0,4.8,0,0,10943
all_eight rss_fast,sign-off (make signoff --record),32.6,0,11.6,0,0,10995
all_eight rss_fast_reshape,sign-off (make signoff --record),18.6,0,11.3,0,0,11006
all_eight rss_compact,sign-off (make signoff --record),43.6,0,12.9,0,0,10849
all_eight rss_low_power,sign-off (make signoff --record),56.6,0,9.1,0,0,10277
