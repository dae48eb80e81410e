run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,core_area_um2,cell_area_um2,cells,hold_cells,hold_cell_area_um2
flow2-base,b655a28,8_final,20.58,0.00,8.42,0,4,26984.1,7479.3,49131,5202,422.6
flow2-run1,b655a28+,8_final,15.49,0.00,8.67,0,14664,26984.1,7438.6,48691,4481,380.6
flow2-run2,657bfa4+,8_final,20.46,0.00,8.37,0,0,26984.1,7305.0,47424,2791,192.7
flow2-run3,d4e1994,8_final,21.75,0.00,5.98,0,0,26984.1,7308.5,47644,2823,192.1
flow2-run4,d4e1994+,6_cts,27.59,0.00,-18.55,,,26984.1,7209.2,46402,1255,104.1
flow2-run5,bf43511+,8_final,22.06,0.00,12.05,0,0,26984.1,7329.9,48151,2775,193.2
flow2-run6,bf43511,8_final,20.88,0.00,13.25,0,0,26984.1,7292.1,47477,2206,162.4
flow2-run7,bbd9674,7_route,20.16,0.00,12.48,0,0,26984.1,7313.0,48093,2810,193.8
flow3-final,8283093,8_final,20.16,0.00,12.48,0,0,26984.1,7313.0,48093,2810,193.8
eco-run1,e41ec6e+,8_final,0.43,0.00,11.75,0,0,26984.1,7351.8,48421,2962,201.1
eco-run2,e41ec6e+,8_final,19.78,0.00,11.75,0,0,26984.1,7377.6,48618,2994,202.5
eco-run3,fe7ecfe,8_final,19.78,0.00,11.75,0,0,26984.1,7379.4,48650,3023,204.1
flow4,59f0453,8_final,23.82,0.00,9.58,0,0,27127.4,,,,
flow4b,59f0453+,6_cts,,,,,,27127.4,7244.7,46282,517,37.1
flow4d,59f0453+,6_cts,,,,,,27127.4,7206.2,45805,443,31.6
flow4e,59f0453+,6_cts,,,,,,27127.4,7186.4,45736,435,32.8
flow4-expC,59f0453+,7_route,-97.75,-632.27,8.93,0,113,27127.4,7436.9,49042,2356,148.6
flow4-expP2,59f0453+,7_route,20.44,0.00,8.37,0,0,27127.4,7426.9,49179,3829,253.0
flow4-final,6b9bd29,8_final,32.79,0.00,12.98,0,0,27127.4,7361.7,47961,2786,197.5
flow5a,6b9bd29+,8_final,20.82,0.00,8.36,0,0,27127.4,7393.8,48552,3358,226.4
flow5b,6b9bd29+,8_final,24.87,0.00,7.32,0,0,27127.4,7381.4,48471,3274,225.2
flow5-final,ccdd52f,8_final,20.82,0.00,8.36,0,0,27127.4,7393.8,48552,3358,226.4
eco-run4,75fdfb7,8_final,19.78,0.00,11.75,0,0,26984.1,7379.7,48657,3027,204.2
eco-final,32ce496,8_final,14.06,0.00,11.08,0,0,27127.4,7497.2,49371,3834,255.3
flow6-final,d8aa145,8_final,47.30,0.00,10.32,0,0,27127.4,7445.9,48915,3381,228.1
eco6-final,d8aa145,8_final,4.97,0.00,8.54,0,0,27127.4,7490.7,49346,3489,236.3
flow6-gds,b54b579,8_final,47.30,0.00,10.32,0,0,27127.4,7445.9,48915,3381,228.1
eco6-gds,b54b579,8_final,4.97,0.00,8.54,0,0,27127.4,7490.7,49346,3489,236.3
grade-run1,039cd9f+,8_final,6.76,0.00,14.64,0,0,27127.4,,,,
grade-run2,dc27a1e,8_final,17.29,0.00,13.33,0,0,27127.4,7405.6,48052,1441,88.4
grade-run4,41adfcf+,8_final,17.63,0.00,12.00,0,0,27127.4,7433.0,48201,1799,108.0
grade-final,b54b579,8_final,18.51,0.00,11.95,0,0,27127.4,7408.6,48139,1612,97.8
derivative-run1,c7b208a,5_place,,,,,,23055.1,,,,
derivative-run2,c7b208a+,5_place,,,,,,23055.1,,,,
derivative-final,02f3a96,8_final,27.50,0.00,10.89,0,0,23055.1,6723.2,43057,2366,162.3
grid-final,9bca1e6,8_final,,,,,,27127.4,7445.9,48915,3381,228.1
eco-grid-final,9bca1e6,8_final,,,,,,27127.4,7490.7,49346,3489,236.3
grade-grid-final,9bca1e6,8_final,,,,,,27127.4,7408.6,48139,1612,97.8
