run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
port-place-1,rtr_port,placement (repaired),13.5,0,3.0,,,,,port_place_1.rst
top-place-1,rtr_top,global route (stand-in partition view),-158.1,-24536.4,-197.5,492,,,23965,top_place_1.rst
top-place-2,rtr_top,placement (stand-in partition view),-132.7,-33704.7,,,,,,top_place_1.rst
port-route-1,rtr_port,sign-off run 1,-18.1,,-30.4,0,0,,,port_route.rst
port-route-2,rtr_port,sign-off run 2,4.3,0,3.9,0,0,5595.7,35974,port_route.rst
top-route-1,rtr_top,sign-off run 1,-123.9,-30430,-51.0,,,5733.9,,top_route.rst
ci-trial-1,both,CI from a clean clone (38 min),-118.8 (flat),,-46.2 (flat),,2,,,top_route.rst
ci-trial-2,both,CI from a clean clone (40 min; 23 passed, 2 listed misses),-118.8 (flat),,-46.2 (flat),,2,,,top_route.rst
