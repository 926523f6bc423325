run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cells
001,uncommitted,place,-100.2,-11771.1,,0.68%,,30452,87567
002,uncommitted,place,-66.3,-823.0,,0.53%,,30970,81837
004,5098278,place,-2.5,-3.5,,,,31083,81957
006,e2c24a6,place,25.96,0.0,,,,31914,82833
007,uncommitted,cts,9.0,0.0,1.4,,,31914,101631
008,3b3c77a,route,9.2,0.0,4.7,0.00%,4452,31914,107570
009,3b3c77a,signoff,0.65,0.0,-2.5,0.00%,5775,31914,107570
010,612f89a,grt,-18.13,-18.13,4.77,0.00%,,31914,108169
011,1ae60a2,signoff,10.37,0.0,-10.47,0.00%,0,31914,103384
012,9970d42,signoff,21.0,0.0,-4.0,0.00%,0,29437,92972
013,f796dfe,eco,-9.7,,-5.7,0.00%,0,29437,84056
014,988a811,signoff,-1.26,,-0.71,0.00%,954,29437,84480
017,a0c9fb1,signoff,15.9,0.0,3.5,0.00%,0,29437,85393
019,03713e3,signoff,12.8,0.0,1.6,0.00%,0,29437,83409
020,b74e28d,signoff,12.8,0.0,1.6,0.00%,0,29437,83409
021,a8430a7,signoff,12.8,0.0,1.6,0.00%,0,29437,83409
022,05f1bcd,signoff,12.8,0.0,1.6,0.00%,0,29437,83409
