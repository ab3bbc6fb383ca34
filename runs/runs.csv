run,date,rtl_commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,synth_area_um2,core_area_um2,utilization_pct,instances,record
synth-1,2026-12-22,74d5f03,epi_slice,synthesis,,,,,,19341,,,47772,runs/synthesis-1.rst
synth-1,2026-12-22,74d5f03,epi_top,synthesis,,,,,,15368,,,25606,runs/synthesis-1.rst
place-1,2026-12-22,77fb2f0,epi_slice,placement,30.7,0.0,-9.7,1,,,32649,63.23,54508,runs/placement-1.rst
place-1,2026-12-22,77fb2f0,epi_top,placement,-52.3,-144.3,19.9,12182,,,201398,73.32,41833,runs/placement-1.rst
place-2,2026-12-22,8f4f859,epi_slice,placement,28.3,0.0,-9.6,,,19464,32874,63.24,55160,runs/placement-2.rst
place-2,2026-12-22,8f4f859,epi_top,placement,29.4,0.0,-3.6,,,15447,202705,73.37,41811,runs/placement-2.rst
cts-1,2026-12-22,8f4f859,epi_slice,clock tree,15.7,0.0,10.1,,,,32874,64.08,57277,runs/placement-2.rst
place-3,2026-12-22,45b7b90,epi_slice,placement,28.3,0.0,-9.6,0,,19464,32874,63.24,55160,runs/placement-3.rst
place-3,2026-12-22,45b7b90,epi_top,placement,38.9,0.0,-3.6,37,,15447,214753,69.26,42981,runs/placement-3.rst
route-1,2026-12-23,bafc02c,epi_slice,route,16.1,0.0,7.2,0,0,,32874,65.69,131732,runs/route-1.rst
route-1,2026-12-23,bafc02c,epi_top,route,32.5,0.0,4.3,0,0,,215145,69.53,264757,runs/route-1.rst
route-3/1,2026-12-23,f41fb70,epi_top,repair stage,-137.3,-3389.2,14.2,,0,,211834.5,94.61,257728,runs/route-3.rst
route-3/2,2026-12-23,f41fb70,epi_top,repair stage,-68.4,-2400.5,11.9,,0,,211834.5,94.61,261782,runs/route-3.rst
route-3/2a,2026-12-23,f41fb70,epi_top,repair stage,-33.4,-1037.9,1.0,,0,,211834.5,94.61,262342,runs/route-3.rst
route-3/3,2026-12-23,f41fb70,epi_top,repair stage,-44.4,-2523.8,4.0,,0,,211834.5,94.61,260470,runs/route-3.rst
route-3/5,2026-12-23,f41fb70,epi_top,repair stage,-9.2,-63.4,11.2,,0,,211834.5,94.61,,runs/route-3.rst
route-3/6,2026-12-23,f41fb70,epi_top,repair stage,-50.3,-304.4,6.9,,0,,211834.5,94.61,,runs/route-3.rst
route-3/7,2026-12-23,f41fb70,epi_top,repair stage,-8.7,-63.6,11.2,,0,,211834.5,94.61,,runs/route-3.rst
route-3/8,2026-12-23,f41fb70,epi_top,repair stage,-60.2,-1502.5,11.9,,0,,211834.5,94.61,,runs/route-3.rst
signoff-3,2026-12-23,f1cd555,epi_slice,sign-off (release),24.9,0.0,13.9,0,0,,34820.5,62.93,,runs/signoff-3.rst
signoff-3,2026-12-23,f1cd555,epi_top,sign-off (release),-53.7,-701.7,4.7,0,0,,211834.5,,,runs/signoff-3.rst
route-4/1,2026-12-23,8e68dc8,epi_top,repair stage,-156.1,-70607.5,0.6,,0,,211834.5,94.61,,runs/route-4.rst
route-4/3,2026-12-23,8e68dc8,epi_top,repair stage,-36.9,-975.0,11.8,,0,,211834.5,94.61,,runs/route-4.rst
route-4/4,2026-12-23,8e68dc8,epi_top,repair stage,-66.3,-783.5,12.1,,0,,211834.5,94.61,,runs/route-4.rst
route-4/5,2026-12-23,8e68dc8,epi_top,repair stage,-25.3,-874.0,11.8,,0,,211834.5,94.61,,runs/route-4.rst
route-4/6,2026-12-23,8e68dc8,epi_top,repair stage,-89.9,-10395.9,5.7,,0,,211834.5,94.61,,runs/route-4.rst
route-4/8,2026-12-23,8e68dc8,epi_top,repair stage,-59.8,-8395.8,11.6,,0,,211834.5,94.61,,runs/route-4.rst
route-4/9,2026-12-23,8e68dc8,epi_top,repair stage,-25.4,-852.9,11.8,,0,,211834.5,94.61,,runs/route-4.rst
route-4/10,2026-12-23,06fa762,epi_top,repair stage,-20.6,-428.8,11.7,,0,,211834.5,94.61,,runs/route-4.rst
route-4/12,2026-12-23,8e68dc8,epi_top,repair stage,-20.4,-413.7,11.7,,0,,211834.5,94.61,,runs/route-4.rst
signoff-4,2026-12-23,5ea5a8f,epi_slice,sign-off (release),24.9,0.0,13.9,0,0,,34820.5,62.93,,runs/signoff-4.rst
signoff-4,2026-12-23,075211b,epi_top,sign-off (release),-21.5,-790.5,11.1,0,0,,211834.5,,,runs/signoff-4.rst
route-5/0,2026-12-24,49830ef,epi_top,repair stage,-20.6,-428.8,11.7,,0,,211834.5,94.61,,runs/route-5.rst
route-5/1,2026-12-24,49830ef,epi_slice,detailed route,5.9,0.0,12.8,,0,,,,,runs/route-5.rst
route-5/1,2026-12-24,49830ef,epi_top,repair stage,-63.3,-3309.3,12.0,,,,211834.5,94.61,,runs/route-5.rst
route-5/2,2026-12-24,49830ef,epi_top,repair stage,-10.9,-16.3,12.1,,0,,211834.5,94.61,,runs/route-5.rst
route-5/3,2026-12-24,49830ef,epi_top,repair stage,-111.1,-25400.6,5.4,,,,211834.5,94.61,,runs/route-5.rst
route-5/4,2026-12-24,49830ef,epi_top,repair stage,-53.9,-515.1,7.0,,0,,211834.5,94.61,,runs/route-5.rst
route-5/5,2026-12-24,49830ef,epi_top,detailed route,-353.5,-53372.9,7.1,,,,211834.5,,,runs/route-5.rst
route-5/6,2026-12-24,49830ef,epi_top,repair stage,-43.0,-138.6,8.6,,0,,211834.5,94.61,,runs/route-5.rst
route-5/7,2026-12-24,49830ef,epi_slice,detailed route,16.8,0.0,10.4,,0,,,,,runs/route-5.rst
route-5/7,2026-12-24,49830ef,epi_top,repair stage,-91.0,-5177.6,-0.5,,0,,211834.5,94.61,,runs/route-5.rst
route-5/8,2026-12-24,49830ef,epi_top,repair stage,-59.7,-186.6,11.6,,0,,211834.5,94.61,,runs/route-5.rst
route-5/9a,2026-12-24,49830ef,epi_top,repair stage,-50.1,-484.3,6.7,,,,211834.5,94.61,,runs/route-5.rst
route-5/9b,2026-12-24,49830ef,epi_top,repair stage,-14.7,-303.9,11.6,,,,211834.5,94.61,,runs/route-5.rst
route-5/9c,2026-12-24,49830ef,epi_top,repair stage,-19.5,-481.5,-0.5,,,,211834.5,94.61,,runs/route-5.rst
route-5/9d,2026-12-24,5d880f9,epi_top,repair stage,-19.9,-481.9,11.7,,0,,211834.5,94.61,,runs/route-5.rst
route-5/9e,2026-12-24,49830ef,epi_top,repair stage,-19.9,-487.6,11.7,,0,,211834.5,94.61,,runs/route-5.rst
route-5/10,2026-12-24,5d880f9,epi_top,repair stage,-120.2,-13959.5,7.9,,0,,211834.5,94.61,,runs/route-5.rst
signoff-5,2026-12-24,5d880f9,epi_slice,sign-off (release),24.9,0.0,13.9,0,0,,34820.5,62.93,,runs/signoff-5.rst
signoff-5,2026-12-24,5d880f9,epi_top,sign-off (release),-22.5,-756.7,11.1,0,0,,211834.5,,,runs/signoff-5.rst
route-6/0,2026-12-24,2752c80,epi_top,repair stage,-19.9,-481.9,11.7,,0,,211834.5,94.61,,runs/route-6.rst
route-6/2,2026-12-24,2752c80,epi_top,routed repair loop,-12.9,-16.5,11.8,,0,,211834.5,,,runs/route-6.rst
route-6/4,2026-12-24,2752c80,epi_top,repair stage,-9.0,-141.7,11.7,,0,,211834.5,94.61,,runs/route-6.rst
route-6/7,2026-12-24,2752c80,epi_top,repair stage,-0.1,-0.1,11.7,,0,,211834.5,94.61,,runs/route-6.rst
route-6/11,2026-12-24,72dc2b9,epi_top,repair stage,4.6,0.0,11.7,,0,,211834.5,94.61,,runs/route-6.rst
signoff-6,2026-12-24,f246374,epi_slice,sign-off (release),24.9,0.0,13.9,0,0,,34820.5,62.93,,runs/signoff-6.rst
signoff-6,2026-12-24,f246374,epi_top,sign-off (release),1.7,0.0,11.1,0,0,,211834.5,,,runs/signoff-6.rst
handoff-1,2026-12-24,35791fd,epi_top,hand-off views,,,,,,,,,,runs/handoff-1.rst
route-7/0,2026-12-24,1aa7074,epi_top,repair stage,-31.0,-558.5,3.1,,0,,211834.5,94.61,251948,runs/route-7.rst
route-7/1,2026-12-24,1aa7074,epi_top,repair stage,-10.6,-18.6,4.2,,0,,211834.5,94.61,250233,runs/route-7.rst
route-7/2,2026-12-24,8730fdc,epi_top,repair stage,-74.5,-451.4,10.3,,0,,211834.5,94.61,248464,runs/route-7.rst
route-7/3,2026-12-24,322c16b,epi_top,repair stage,-26.3,-267.9,10.3,,0,,211834.5,94.61,248528,runs/route-7.rst
route-7/4,2026-12-24,322c16b,epi_top,repair stage,-13.7,-142.7,10.8,,0,,211834.5,94.61,250078,runs/route-7.rst
route-7/5,2026-12-24,322c16b,epi_top,repair stage,-43.5,-740.8,2.5,,0,,211834.5,94.61,249686,runs/route-7.rst
route-7/3,2026-12-24,322c16b,epi_slice,route,15.9,0.0,8.4,,0,,34820.5,97.01,137185,runs/route-7.rst
flat-1,2026-12-24,e4bb913,epi_top,flat timing,-26.3,,8.4,,,,,,,runs/flat-1.rst
route-7/6,2026-12-24,1773d39,epi_top,repair stage,6.0,0.0,10.5,,0,,211834.5,94.61,250116,runs/route-7.rst
route-7/6,2026-12-24,1773d39,epi_slice,route,11.5,0.0,10.1,,0,,34820.5,97.01,138527,runs/route-7.rst
route-7/7,2026-12-24,bcdb27a,epi_top,repair stage,12.0,0.0,10.5,,0,,211834.5,94.61,250129,runs/route-7.rst
signoff-8,2026-12-24,1773d39,epi_slice,sign-off,15.5,0.0,11.0,0,,,34820.5,,,runs/signoff-8.rst
signoff-8,2026-12-24,bcdb27a,epi_top,sign-off slack,5.8,0.0,6.4,,,,211834.5,,,runs/signoff-8.rst
route-7/8,2026-12-24,2012c5d,epi_top,repair stage,9.9,0.0,10.4,,0,,211834.5,94.61,250179,runs/route-7.rst
signoff-8,2026-12-24,2012c5d,epi_top,sign-off slack and clocks,0.7,0.0,5.9,,,,211834.5,,,runs/signoff-8.rst
route-8/9,2026-12-24,2f38294,epi_top,repair stage,4.7,0.0,10.7,,0,,211834.5,,,runs/route-8.rst
route-8/10,2026-12-24,f7b4eb8,epi_top,repair stage,-24.6,-165.1,10.1,,0,,211834.5,94.61,252822,runs/route-8.rst
signoff-9,2026-12-24,2f38294,epi_slice,release sign-off,15.5,0.0,11.0,0,0,,34820.5,62.24,64361,runs/signoff-9.rst
signoff-9,2026-12-24,2f38294,epi_top,release sign-off,0.7,0.0,5.9,0,0,,211834.5,76.13,75023,runs/signoff-9.rst
signoff-10,2026-12-24,7c7b1bc,epi_slice,release sign-off,15.5,0.0,11.0,0,0,,34820.5,62.24,64361,runs/signoff-10.rst
signoff-10,2026-12-24,7c7b1bc,epi_top,release sign-off,0.7,0.0,5.9,0,0,,211834.5,76.13,75023,runs/signoff-10.rst
route-9/15,2026-12-24,4da1a7e,epi_top,repair stage,15.8,0.0,10.2,,0,,211834.5,,,runs/route-9.rst
signoff-11,2026-12-24,4da1a7e,epi_top,sign-off (working build),8.0,0.0,7.2,0,0,,211834.5,,,runs/route-9.rst
signoff-12,2026-12-25,7bfab50,epi_slice,release sign-off,15.5,0.0,11.0,0,0,,34820.5,62.24,64361,runs/signoff-12.rst
signoff-12,2026-12-25,7bfab50,epi_top,release sign-off,8.0,0.0,7.2,0,0,,211834.5,,81081,runs/signoff-12.rst
hold-2/1,2026-12-25,7bfab50,epi_slice,route,17.1,0.0,7.9,,0,,34820.5,,,runs/hold-2.rst
hold-2/1,2026-12-25,7bfab50,epi_top,repair stage,5.0,0.0,12.4,,0,,211834.5,,,runs/hold-2.rst
hold-2/3,2026-12-25,7bfab50,epi_slice,route,12.9,0.0,7.2,,0,,34820.5,60.97,,runs/hold-2.rst
hold-2/3,2026-12-25,7bfab50,epi_top,repair stage,17.9,0.0,10.8,,0,,211834.5,,,runs/hold-2.rst
hold-2/4,2026-12-25,7bfab50,epi_top,repair stage,-29.2,-244.5,3.2,,0,,211834.5,,,runs/hold-2.rst
hold-2/5,2026-12-25,7bfab50,epi_slice,route,25.4,0.0,9.3,,0,,34820.5,,,runs/hold-2.rst
hold-2/6,2026-12-25,7bfab50,epi_top,repair stage,7.3,0.0,-0.8,,0,,211834.5,,,runs/hold-2.rst
hold-2/8,2026-12-25,7bfab50,epi_top,repair stage,-18.9,-158.4,6.8,,0,,211834.5,,,runs/hold-2.rst
hold-2/9,2026-12-25,7bfab50,epi_top,repair stage,-7.5,-20.7,1.3,,0,,211834.5,,,runs/hold-2.rst
hold-2/13,2026-12-25,7bfab50,epi_slice,route,14.0,0.0,10.3,,0,,34196.5,62.30,,runs/hold-2.rst
hold-2/13,2026-12-25,7bfab50,epi_top,repair stage,-71.0,-149.0,3.4,,0,,210934.9,,,runs/hold-2.rst
hold-2/14,2026-12-25,7bfab50,epi_slice,route,24.4,0.0,10.9,,0,,34196.5,62.63,,runs/hold-2.rst
hold-2/15,2026-12-25,7bfab50,epi_top,repair stage,-7.9,-7.9,13.3,,0,,210934.9,,,runs/hold-2.rst
hold-2/16,2026-12-25,7bfab50,epi_top,repair stage,-7.6,-7.6,10.4,,0,,210934.9,,,runs/hold-2.rst
hold-2/17,2026-12-25,7bfab50,epi_slice,route,15.8,0.0,11.1,,0,,34196.5,62.30,,runs/hold-2.rst
hold-2/17,2026-12-25,7bfab50,epi_top,repair stage,12.9,0.0,12.9,,0,,210934.9,,,runs/hold-2.rst
signoff-13,2026-12-25,7bfab50,epi_slice,sign-off (working build),22.8,0.0,11.1,0,0,,34196.5,62.30,,runs/hold-2.rst
signoff-13,2026-12-25,7bfab50,epi_top,sign-off (working build),8.2,0.0,10.7,0,0,,210934.9,,,runs/hold-2.rst
signoff-14,2026-12-25,19355d1,epi_slice,release sign-off,22.8,0.0,11.1,0,0,,34196.5,62.30,59862,runs/signoff-14.rst
signoff-14,2026-12-25,19355d1,epi_top,release sign-off,8.2,0.0,10.7,0,0,,210934.9,,66236,runs/signoff-14.rst
signoff-15/1,2026-12-25,2d920ce,epi_top,repair stage (port skew failed at sign-off),3.9,0.0,10.9,,0,,210934.9,,,runs/signoff-15.rst
signoff-15,2026-12-25,2d920ce,epi_slice,sign-off (working build),22.8,0.0,11.1,0,0,,34196.5,62.30,59862,runs/signoff-15.rst
signoff-15,2026-12-25,2d920ce,epi_top,sign-off (working build),3.4,0.0,9.0,0,0,,210934.9,,70120,runs/signoff-15.rst
signoff-16,2026-12-25,b6fa486,epi_slice,release sign-off,22.8,0.0,11.1,0,0,,34196.5,62.30,59862,runs/signoff-16.rst
signoff-16,2026-12-25,b6fa486,epi_top,release sign-off,3.4,0.0,9.0,0,0,,210934.9,,70120,runs/signoff-16.rst
signoff-17/0,2026-12-25,19355d1,epi_top,repair stage (release 1.7 laid out again for comparison),12.9,0.0,12.9,,0,,210934.9,,,runs/signoff-17.rst
signoff-17/2,2026-12-25,2d920ce,epi_top,repair stage (no trunk rule; clock nets bounded),15.6,0.0,10.6,,0,,210934.9,,,runs/signoff-17.rst
signoff-17/3,2026-12-25,2d920ce,epi_top,repair stage (trunk rule on M6 only; clock nets bounded),19.4,0.0,11.6,,0,,210934.9,,,runs/signoff-17.rst
signoff-17/4,2026-12-25,2d920ce,epi_top,repair stage (trunk rule on M6 only),12.8,0.0,13.1,,0,,210934.9,,,runs/signoff-17.rst
signoff-17/6,2026-12-25,2d920ce,epi_top,repair stage (3 with the roots at their ports),20.7,0.0,11.3,,0,,210934.9,,,runs/signoff-17.rst
signoff-17/7,2026-12-25,2d920ce,epi_top,repair stage (6 with early hold buffers replaced),21.0,0.0,11.1,,0,,210934.9,,,runs/signoff-17.rst
signoff-17/8,2026-12-25,2d920ce,epi_top,repair stage (7 at hold margin 5 ps),25.9,0.0,9.0,,0,,210934.9,,,runs/signoff-17.rst
signoff-17/9,2026-12-25,2d920ce,epi_top,repair stage (7 at hold margin 4 ps),26.0,0.0,9.8,,0,,210934.9,,,runs/signoff-17.rst
signoff-17/10,2026-12-25,2d920ce,epi_top,repair stage (7 at hold margin 3 ps),24.3,0.0,9.0,,0,,210934.9,,,runs/signoff-17.rst
signoff-17,2026-12-25,2d920ce,epi_slice,sign-off (working build),22.8,0.0,11.1,0,0,,34196.5,62.30,59862,runs/signoff-17.rst
signoff-17,2026-12-25,2d920ce,epi_top,sign-off (working build),9.2,0.0,9.4,0,0,,210934.9,,66362,runs/signoff-17.rst
signoff-18,2026-12-25,26ba231,epi_slice,release sign-off,22.8,0.0,11.1,0,0,,34196.5,62.30,59862,runs/signoff-18.rst
signoff-18,2026-12-25,26ba231,epi_top,release sign-off,9.2,0.0,9.4,0,0,,210934.9,,66362,runs/signoff-18.rst
