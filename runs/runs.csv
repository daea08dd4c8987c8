run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,37bb740,synthesis,0.234,0,-0.015,,,10542,CLASSES 2; ideal clocks after pre-placement buffering; 67961 cells
002,95c2f11,placement,0.188,0,,0,,9725,cell area without macros; ideal clocks; global route overflow 0
