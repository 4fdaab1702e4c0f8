VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95904 111240 ) ;
COMPONENTS 10 ;
    - u_mem0.u_ram fakeregfile_128x64 + FIXED ( 1080 75600 ) FN ;
    - u_mem1.u_ram fakeregfile_128x64 + FIXED ( 21492 75600 ) N ;
    - u_mem2.u_ram fakeregfile_128x64 + FIXED ( 29852 75600 ) N ;
    - u_mem3.u_ram fakeregfile_128x64 + FIXED ( 50220 75600 ) N ;
    - u_mem4.u_ram fakeregfile_128x64 + FIXED ( 58580 75600 ) FN ;
    - u_mem5.u_ram fakeregfile_128x64 + FIXED ( 78948 75600 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 90000 100000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 88000 100000 ) N ;
    - third SDFHx1_ASAP7_75t_L + PLACED ( 88000 60000 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 5 ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 95754 50012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 95754 70012 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 95754 69820 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 95754 69628 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 95754 69436 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - hop ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( third QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
