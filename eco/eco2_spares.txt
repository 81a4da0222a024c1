spare_12_xnor
spare_12_xor
spare_12_ao22
