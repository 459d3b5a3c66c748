run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct
slice_place_01,2026-12-25,fc64470,xwb_slice,2_place,0.024,0.000,-0.043,0,,4277,50.6
slice_place_02,2026-12-25,1fd8c8b,xwb_slice,2_place,0.029,0.000,-0.043,0,,4252,50.3
slice_place_03,2026-12-25,a850383,xwb_slice,2_place,0.034,0.000,-0.043,0,,4239,50.2
top_place_01,2026-12-25,62e4bda,xwb_top,2_place,-0.612,-4.951,0.008,,,3200,70.5
top_place_02,2026-12-25,a850383,xwb_top,2_place,0.061,0.000,0.013,0,,3233,70.5
slice_place_04,2026-12-25,1210dc5,xwb_slice,2_place,0.045,0.000,-0.043,0,,4854,50.1
top_place_03,2026-12-25,1210dc5,xwb_top,2_place,0.063,0.000,0.020,0,,3657,74.0
slice_place_05,2026-12-25,80f51fc,xwb_slice,2_place,0.035,0.000,-0.043,,,4834,50.0
top_place_04,2026-12-25,80f51fc,xwb_top,2_place,0.081,0.000,0.010,,,3666,74.0
slice_place_06,2026-12-25,b3b3623,xwb_slice,2_place,0.045,0.000,-0.043,,,4835,50.0
slice_route_01,2026-12-25,092bb48,xwb_slice,final,0.012,0.000,0.002,0,0,4990,51.3
slice_route_02,2026-12-25,0af8edd,xwb_slice,final,0.019,0.000,0.007,0,0,5025,51.4
slice_route_03,2026-12-25,1c483d2,xwb_slice,final,0.011,0.000,0.006,0,0,5043,51.5
ir_drop_01,2026-12-25,0fee616,xwb_slice,ir_drop,,,,,,,
ir_drop_01,2026-12-25,0fee616,xwb_top,ir_drop,,,,,,,
top_place_05,2026-12-25,4d7fa34,xwb_top,2_place,0.061,0.000,0.027,,,3495,74.0
top_route_01,2026-12-25,1c483d2,xwb_top,final,-0.015,-0.552,-0.004,0,0,3986,74.0
top_route_02,2026-12-25,4d7fa34,xwb_top,final,-0.004,-0.004,-0.050,0,0,3751,74.0
top_route_03,2026-12-25,e15f8f4,xwb_top,final,-0.002,-0.002,0.002,0,0,3741,74.0
flat_func_slow,2026-12-25,19becbb,xwb_top,flat,-1.413,-12.977,-0.050,,,,
flat_func_fast,2026-12-25,19becbb,xwb_top,flat,-0.459,-2.144,-0.037,,,,
flat_shift_slow,2026-12-25,19becbb,xwb_top,flat,-0.569,-2.329,-0.148,,,,
flat_shift_fast,2026-12-25,19becbb,xwb_top,flat,0.042,0.000,-0.126,,,,
flat_capture_slow,2026-12-25,19becbb,xwb_top,flat,-0.569,-2.329,-0.148,,,,
flat_capture_fast,2026-12-25,19becbb,xwb_top,flat,0.042,0.000,-0.126,,,,
top_route_05,2026-12-26,0eeb09a,xwb_top,6_eco,-0.021,-0.372,0.003,,0,4005.5,
top_route_06,2026-12-26,97a43d9,xwb_top,6_eco,-0.024,-1.173,0.005,,0,4087.3,
top_route_07,2026-12-26,311c8db,xwb_top,6_eco,-0.003,-0.003,-0.230,,0,4239.6,
top_route_08,2026-12-26,311c8db,xwb_top,6_eco,-0.033,-0.104,0.002,,0,4147.9,
top_route_09,2026-12-26,44f4613,xwb_top,6_eco,-0.023,-8.092,-0.088,,0,3967.3,
top_route_10,2026-12-26,44f4613,xwb_top,6_eco,-0.006,-0.182,-0.030,,0,3980.6,
top_route_11,2026-12-26,44f4613,xwb_top,6_eco,-0.031,-5.748,-0.010,,0,3899.7,
top_route_12,2026-12-26,d09f3a3,xwb_top,signoff,-0.000388,,0.000087,,0,3980.6,
flat_final_func_slow,2026-12-26,d09f3a3,xwb_top,flat,-0.051,-32.268,0.027,,,,
flat_final_func_fast,2026-12-26,d09f3a3,xwb_top,flat,0.186,0.000,0.004,,,,
flat_final_shift_slow,2026-12-26,d09f3a3,xwb_top,flat,0.108,0.000,0.008,,,,
flat_final_shift_fast,2026-12-26,d09f3a3,xwb_top,flat,0.271,0.000,0.000,,,,
flat_final_capture_slow,2026-12-26,d09f3a3,xwb_top,flat,0.108,0.000,0.008,,,,
flat_final_capture_fast,2026-12-26,d09f3a3,xwb_top,flat,0.271,0.000,0.000,,,,
top_route_13,2026-12-26,97f7f30,xwb_top,signoff,0.000254,,0.000087,,0,3980.6,
slice_frozen_01,2026-12-26,309d837,xwb_slice,signoff,0.022203,,0.006726,,0,5166.1,53.0
top_route_14,2026-12-26,ae4d8e6,xwb_top,signoff_slack,0.012783,,-0.007266,,,3868.4,
top_route_15,2026-12-26,ae4d8e6,xwb_top,7_fix,0.0156,,0.0150,,,3977.7,
top_route_16,2026-12-26,8382614,xwb_top,signoff_slack,0.0083,,0.008971,,,3977.7,
flat_16_func_slow,2026-12-26,8382614,xwb_top,flat,-0.001,,0.028,,,,
closing_slice,2026-12-26,94e56c3,xwb_slice,signoff,0.030203,,0.007304,,0,5139.7,52.9
closing_top,2026-12-26,94e56c3,xwb_top,signoff,0.015657,,-0.009683,,0,3900.7,
closing_flat_func_slow,2026-12-26,94e56c3,xwb_top,flat,0.010,,0.029,,,,
closing_flat_func_fast,2026-12-26,94e56c3,xwb_top,flat,0.208,,0.007,,,,
closing_flat_shift_slow,2026-12-26,94e56c3,xwb_top,flat,0.087,,0.029,,,,
closing_flat_shift_fast,2026-12-26,94e56c3,xwb_top,flat,0.303,,-0.010,,,,
top_fix_L1,2026-12-26,8d95470,xwb_top,signoff_slack,0.024642,,0.004336,,,3910.1,
top_fix_L2,2026-12-26,8d95470,xwb_top,signoff_slack,0.000406,,0.009631,,,,
flat_L2_func_slow,2026-12-26,8d95470,xwb_top,flat,-0.008,,0.029,,,,
top_fix_L3,2026-12-26,f7a7de6,xwb_top,signoff_slack,0.021033,,0.009626,,,3946.4,
closing2_slice,2026-12-26,11868f6,xwb_slice,signoff,0.030203,,0.007304,,0,5139.7,52.9
closing2_top,2026-12-26,11868f6,xwb_top,signoff,0.021033,,0.009626,,0,3946.4,
closing2_flat_func_slow,2026-12-26,11868f6,xwb_top,flat,0.009,,0.029,,,,
closing2_flat_func_fast,2026-12-26,11868f6,xwb_top,flat,0.204,,0.007,,,,
closing2_flat_shift_slow,2026-12-26,11868f6,xwb_top,flat,0.025,,0.023,,,,
closing2_flat_shift_fast,2026-12-26,11868f6,xwb_top,flat,0.297,,0.007,,,,
trial_L5_flat_func_fast,2026-12-27,6a0ac3b,xwb_top,flat,0.221,,-0.005,,,,
trial_L6_flat_func_fast,2026-12-27,2f840ef,xwb_top,flat,0.221,,-0.002,,,,
trial_L7_top_signoff_slack,2026-12-27,9f6884a,xwb_top,7_fix,0.016,,0.005,,,4003,
trial_L7_flat_func_slow,2026-12-27,9f6884a,xwb_top,flat,0.017,,0.029,,,,
trial_L7_flat_func_fast,2026-12-27,9f6884a,xwb_top,flat,0.218,,0.004,,,,
release_307f762_slice,2026-12-27,307f762,xwb_slice,signoff,0.030,0.000,0.007,,0,5140,52.9
release_307f762_flat_func_slow,2026-12-27,307f762,xwb_top,flat,0.017,,0.029,,,,
release_307f762_flat_func_fast,2026-12-27,307f762,xwb_top,flat,0.218,,0.004,,,,
release_307f762_flat_shift_slow,2026-12-27,307f762,xwb_top,flat,0.153,,0.027,,,,
release_307f762_flat_shift_fast,2026-12-27,307f762,xwb_top,flat,0.299,,0.007,,,,
trial_L9_flat_func_slow,2026-12-27,77910bb,xwb_top,flat,0.016,,0.029,,,,
trial_L9_flat_func_fast,2026-12-27,77910bb,xwb_top,flat,0.219,,0.002,,,,
trial_L9_flat_shift_slow,2026-12-27,77910bb,xwb_top,flat,0.148,,0.025,,,,
trial_L9_flat_shift_fast,2026-12-27,77910bb,xwb_top,flat,0.300,,0.007,,,,
release_f7a1e50_slice,2026-12-27,f7a1e50,xwb_slice,signoff,0.030203,,0.007304,,0,5139.7,52.9
release_f7a1e50_top,2026-12-27,f7a1e50,xwb_top,signoff,0.014038,,0.005689,,0,4033.6,
release_f7a1e50_flat_func_slow,2026-12-27,f7a1e50,xwb_top,flat,0.016,,0.029,,,,
release_f7a1e50_flat_func_fast,2026-12-27,f7a1e50,xwb_top,flat,0.219,,0.002,,,,
release_f7a1e50_flat_shift_slow,2026-12-27,f7a1e50,xwb_top,flat,0.148,,0.025,,,,
release_f7a1e50_flat_shift_fast,2026-12-27,f7a1e50,xwb_top,flat,0.300,,0.007,,,,
grade1400_t1_signoff_slice,2026-12-27,ccb413b (slice laid out at budget 500),xwb_slice,signoff slack,-0.0115,,,,,,
grade1400_t1_signoff_top,2026-12-27,ccb413b (slice laid out at budget 500),xwb_top,signoff slack,-0.0286,-0.271,-0.0005,,,,
grade1400_t1_flat_func_slow,2026-12-27,ccb413b (slice laid out at budget 500),xwb_top,flat,-0.023,-0.521,0.008,,,,
grade1400_t1_flat_func_fast,2026-12-27,ccb413b (slice laid out at budget 500),xwb_top,flat,0.126,,-0.008,,,,
grade1400_t3_signoff_slice,2026-12-27,ccb413b,xwb_slice,signoff slack,0.0095,,0.0072,,,,
grade1400_t3_signoff_top,2026-12-27,ccb413b (beat counter clocked late),xwb_top,signoff slack,-0.0077,,-0.0321,,,,
grade1400_t6_signoff_top,2026-12-27,cf1aa3e,xwb_top,signoff slack clocks,-0.0003,-0.0003,0.0043,,,,
grade1400_t6_flat_func_slow,2026-12-27,cf1aa3e,xwb_top,flat,-0.037,-5.240,0.024,,,,
grade1400_t6_flat_func_fast,2026-12-27,cf1aa3e,xwb_top,flat,0.120,,0.007,,,,
scan_en_before_flat_shift_fast,2026-12-28,133e7d4 (scan_en untimed),xwb_top,flat,0.300,,0.007,,,,
scan_en_before_flat_capture_slow,2026-12-28,133e7d4 (scan_en untimed),xwb_top,flat,0.148,,0.025,,,,
scan_en_mend_flat_func_fast,2026-12-28,f2cf983,xwb_top,flat,0.223,,-0.006,,,,
scan_en_mend_signoff_top,2026-12-28,f2cf983,xwb_top,signoff slack,0.0183,,0.0033,,,,
release_run_b96eeb6_flat_func_slow,2026-12-28,b96eeb6,xwb_top,flat,0.019,,0.029,,,,
release_run_b96eeb6_flat_func_fast,2026-12-28,b96eeb6,xwb_top,flat,0.223,,0.003,,,,
release_run_b96eeb6_signoff_top_slack,2026-12-28,b96eeb6,xwb_top,signoff slack,0.0183,,0.0047,,,,
ahb_reset_hold_flat_func_slow,2026-12-28,fc6508d,xwb_top,flat,0.030,,0.029,,,,
ahb_reset_hold_flat_func_fast,2026-12-28,fc6508d,xwb_top,flat,0.221,,0.007,,,,
ahb_reset_hold_signoff_top_slack,2026-12-28,fc6508d,xwb_top,signoff slack,0.0456,,0.0119,,,3921.6,
release_05b8e66_slice,2026-12-29,05b8e66,xwb_slice,signoff,0.030203,,0.007304,,0,5139.7,52.9
release_05b8e66_top,2026-12-29,05b8e66,xwb_top,signoff,0.045627,,0.011892,,0,3921.6,
release_05b8e66_flat_func_slow,2026-12-29,05b8e66,xwb_top,flat,0.030,,0.029,,,,
release_05b8e66_flat_func_fast,2026-12-29,05b8e66,xwb_top,flat,0.221,,0.007,,,,
release_05b8e66_flat_shift_slow,2026-12-29,05b8e66,xwb_top,flat,0.172,,0.029,,,,
release_05b8e66_flat_shift_fast,2026-12-29,05b8e66,xwb_top,flat,0.293,,0.007,,,,
grade1400_7363b79_signoff_top,2026-12-29,7363b79,xwb_top,signoff slack,0.0083,,-0.0076,,,,
