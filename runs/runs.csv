run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
forward_acs_place,forward_acs,detailed placement,42.0,0,29.5,,,498,SS with scan flops and clock gate; 43% SLVT
forward_acs_place_lvt,forward_acs,detailed placement,14.9,0,29.4,,,508,SLVT held down: 9.2% SLVT
tile_place_1,mlse_tile,global placement,23.1,0,-10.2,,,3905,area at floorplan; ideal clock; ci checks pass; equivalence passes
tile_place_1,mlse_tile,detailed placement,14.9,0,-10.2,,,4025,ideal clock; 0.6% SLVT; 19555 cells
tile_place_2,mlse_tile,global placement,6.6,0,-10.5,,,4008,RTL with reworked start bypass
tile_place_2,mlse_tile,detailed placement,41.4,0,-10.3,,,4046,repair with 40 ps margin; 1.0% SLVT; 19861 cells
