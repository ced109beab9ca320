run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001-platform,platform,,,,,,,
002-synthesis-all-flavours,synthesis,,,,,,16342,61819
002-synthesis-lvt,synthesis,,,,,,16296,61355
002-synthesis-lvt-later-rtl,synthesis,,,,,,16376,62391
002-synthesis-16-contexts,synthesis,,,,,,15101,53508
002-synthesis-rtl-16-contexts,synthesis,,,,,,15196,54057
003-place-buffers-removed,global placement,-5167,,,0.163,,,
003-place-buffers-kept,global placement,-202,-372644,,0.099,,16312,57821
004-ci-checks,floorplan to power grid,,,,,,,
005-detail-place-blockages,repair,1.4,0,,,,16387,58465
005-detail-place,detailed placement,-1.6,-3.3,,,,16387,58465
006-ci-clean-build,global placement,-202,-372644,,0.099,,16312,57821
007-margin-no-last-gasp,detailed placement,-11.5,-38.8,,,,16345,58248
007-margin-last-gasp,detailed placement,-9.6,-25.2,,,,16346,58248
007-margin-30-passes,detailed placement,-2.8,-3.6,,,,16341,58230
008-global-route-estimate,global route,-2.8,-3.6,,0,,16341,58230
008-scan-enable-free,detailed placement,-1025.9,-4738669,,,,16580,59347
008-scan-enable-tree,detailed placement,-2.8,-3.6,,,,16410,58820
009-clock-tree-global-route,global route,-15.2,-65.8,2.6,0,,9118,65610
010-first-signoff,sign-off,-3.0,-4.8,-8.4,0,1,9118,65610
011-walk-gap-0.54um,detailed placement,-43.2,-7653,,,,,
011-walk-gap-48nm,detailed placement,-42.7,-8818,,,,,
012-make-signoff,sign-off,-11.5,-35.9,0.9,0,1,9141,65917
013-ir-walk-cache,power grid,,,,,,,
014-incremental-eco,eco,-7.2,-11.4,3.5,,17,,
015-direct-clock-gates,clock tree,-34.9,-2564.8,1.2,,,9067,65794
015-late-capture-10ps,global route,-3.5,-15.7,5.0,0,,9157,66094
016-closing-build-first,sign-off,21.1,0.0,5.9,0,0,9188,66471
016-closing-build,sign-off,16.2,0.0,6.5,0,0,9196,66672
017-release-1.1-single-pass,sign-off,16.2,0.0,6.5,0,0,9196,66672
018-release-1.1,sign-off,16.2,0.0,6.5,0,0,9196,66672
019-release-1.2-eco,eco sign-off,14.8,0.0,5.4,0,0,9202,66708
020-release-1.2,sign-off,14.8,0.0,5.4,0,0,9202,66708
021-release-2.0-working,eco,-33.5,-209.8,5.3,0,0,9554,70763
022-release-2.0-clean-bb028b9,eco,-1.9,-5.7,4.2,0,0,9554,70762
023-release-2.0,sign-off,-2.3,-6.3,-0.2,0,0,9554,70762
024-release-2.0-mux-at-port,sign-off,15.2,0.0,3.6,0,0,9621,71967
024-release-2.0-closing-stages,sign-off,11.0,0.0,4.4,0,0,9641,71810
025-release-2.0-trial-clock-stage,cts,-52.1,-29125.5,4.6,,,9525,69572
027-release-2.0-eco-hold-6ps,sign-off,11.6,0.0,4.3,0,0,9581,71221
028-release-2.0-clean-7738eec,sign-off,11.6,0.0,4.3,0,0,9581,71221
029-release-2.1-clock-stage,cts,11.3,0.0,4.1,,,9133,64618
029-release-2.1-global-route,global route,-31.9,-342.6,4.4,0,,9153,64840
029-release-2.1-detail-route,detailed route,-23.5,-280.5,-2.6,0,0,9153,64840
029-release-2.1-signoff,sign-off,17.6,0.0,2.2,0,0,9201,65423
