# FOUR-STATE SIMULATOR FOR THE X-PROPAGATION CHECK
# The kit's cell models carry timing checks on delayed copies of their pins,
# so they run without specify blocks; the project's files set no timescale.
XPROP_SIM := poppy sim -nospecify --timescale 1ns/1ps --threads 1 --seed 1
