# OUTLINE
# Frozen with the RTL: core 168.156 x 129.330 um, die 172.476 x 133.650 um.
# The die-area goal stands in the specification's limits.
[[goal]]
figure = "core_area_um2"
min = 21747
max = 21749
