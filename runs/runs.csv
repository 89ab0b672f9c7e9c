run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
clk-01,clock tree,-,-,-,-,-,-
clk-02,clock tree,-,-,-,-,-,-
clk-03,timing repair,15.4,0,5.1,-,-,24168
route-01,final,13.2,0,-6.5,0,14174,24325
route-02,global route (stopped),13.9,0,5.0,-,-,-
route-03,final,15.4,0,-10.3,0,14195,26241
route-04,final,25.6,0,6.3,0,14218,26272
route-05,final,21.2,0,6.0,0,14183,26300
route-06,final,6.3,0,5.1,0,14205,26179
route-07,final,20.1,0,4.2,0,14191,26239
pdn-01,floorplan,-,-,-,-,0,-
pdn-02,placement,10.2,0,-,-,5,25647
pdn-03,detailed route,16.9,0,6.4,0,0,26336
pdn-04,final,33.3,0,6.4,0,0,26336
pdn-05,final,30.8,0,6.6,0,0,26444
signoff-01,sign-off (stopped),-,-,-,0,14123,-
signoff-02,sign-off,24.6,0,6.5,0,0,26232
pdn-06,final,11.1,0,6.2,0,0,-
signoff-03,sign-off,21.0,0,6.1,0,0,26361
clk-04,final,40.7,0,7.0,0,-,-
signoff-04,sign-off,58.1,0,6.2,0,0,26332
handoff-02,hand-off views,-,-,-,-,-,-
release-1.0,sign-off (release),58.1,0,6.2,0,0,26332
power-01,sign-off power,-,-,-,-,-,-
handoff-03,hand-off views,-,-,-,-,-,-
decode-01,testbench (RTL),-,-,-,-,-,-
power-02,sign-off power,-,-,-,-,-,-
handoff-04,hand-off views,-,-,-,-,-,-
signoff-05,sign-off (failed electrical),41.2,0,6.0,0,0,24835
handoff-05,hand-off views,-,-,-,-,-,-
signoff-06,sign-off,24.1,0,5.9,0,0,24816
release-1.1,sign-off (release),24.1,0,5.9,0,0,24816
deadcells-01,sign-off (slack and electrical only),58.4,0,5.5,0,0,25018
mutants-01,mutants (RTL),-,-,-,-,-,-
shift-01,sign-off timing and lock,24.1,0,5.9,0,0,24816
tree-01,clock tree (placement estimate and one routed trial),18.8,0,6.5,0,0,-
handoff-06,hand-off views,-,-,-,-,-,-
signoff-07,sign-off,84.0,0,6.6,0,0,25155
release-1.2,sign-off (release),84.0,0,6.6,0,0,25155
eco-01,functional ECO,+9.2,0,+7.0,0,0,-
handoff-07,hand-off views,-,-,-,-,-,-
signoff-08,sign-off,38.2,0,5.8,0,0,12795
gatesim-01,gate-level simulation,-,-,-,-,-,-
signoff-09,sign-off,38.2,0,5.8,0,0,12795
handoff-08,hand-off port sheet,-,-,-,-,-,-
mutants-02,testbench,-,-,-,-,-,-
release-1.3,sign-off (release),38.2,0,5.8,0,0,12795
handoff-09,hand-off views,-,-,-,-,-,-
signoff-10,sign-off,77.7,0,6.5,0,0,12864
tree-02,sign-off,36.1,0,7.1,0,0,12876
tree-03,sign-off,51.5,0,7.0,0,0,12739
signoff-11,sign-off (record),51.5,0,7.0,0,0,12739
release-1.4,sign-off (release),51.5,0,7.0,0,0,12739
mutants-03,testbench,-,-,-,-,-,-
pins-01,sign-off (build A),33.1,0,6.7,0,0,12502
signoff-12,sign-off (record),73.3,0,6.7,0,0,12528
release-1.5,sign-off (release),73.3,0,6.7,0,0,12528
grade-01,sign-off timing at 1.25 GHz (release 1.5 layout),-15.6,-367.9,6.7,-,-,12528
grade-01,sign-off timing at 1.25 GHz (build A),22.3,0,3.9,-,-,-
grade-01,sign-off timing at 1.25 GHz (build B),44.8,0,7.7,-,-,-
grade-01,sign-off at 1.25 GHz (build C),42.8,0,7.6,0,0,12709
signoff-13,sign-off (record 1.125 GHz),131.2,0,7.6,0,0,12709
signoff-13,sign-off (record 1.25 GHz),42.4,0,7.6,0,0,12709
release-1.6,sign-off (release 1.125 GHz),131.2,0,7.6,0,0,12709
release-1.6,sign-off (release 1.25 GHz),42.4,0,7.6,0,0,12709
function-01,testbench and unit benches (RTL),-,-,-,-,-,-
signoff-14,sign-off (record 1.125 GHz),113.6,0,6.5,0,0,12857
signoff-14,sign-off (record 1.25 GHz),24.7,0,6.5,0,0,12857
function-02,workload and rate_tb against the order of read answers (RTL),-,-,-,-,-,-
function-03,decode rates by content and answer order (RTL; benches not in the repository),-,-,-,-,-,-,-
