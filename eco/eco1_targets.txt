# Inputs of released cells that ECO 1 gives a new signal: the D pins of the
# skid entry's and the output register's bit 46.
u_rob.skid_data[46]$_DFFE_PP_/D
u_rob.r_data[46]$_DFFE_PP_/D
