# frozen at the planned partition outline, 103.68 x 111.24 um
export PORT_WIDTH = 103.680
export DIE_AREA = 0 0 103.680 111.240
export CORE_AREA = 1.080 1.080 102.600 110.160
