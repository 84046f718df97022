# Gate-level patch of the routed partition
# Each line connects one pin of an existing cell to a net. Nets named eco_* are new.

# Select at equal depth, one spare OR gate for each subsample comparator
# The AOI's first product was the least significant stage of layer_z < inZ, (not Zl0) and Z0.
# Driving both of its inputs from (not Zl0) or Z0 makes the stage Zl0 <= Z0, so the whole
# compare becomes layer_z <= inZ.
spare8_or2_1     A    _07291_
spare8_or2_1     B    \u_c0.out_data[30]
spare8_or2_1     X    eco_select0_lsb
_19286_          A1   eco_select0_lsb
_19286_          A2   eco_select0_lsb

spare9_or2_1     A    _07291_
spare9_or2_1     B    \u_c0.out_data[76]
spare9_or2_1     X    eco_select1_lsb
_19327_          A1   eco_select1_lsb
_19327_          A2   eco_select1_lsb

spare13_or2_1    A    _07291_
spare13_or2_1    B    \u_c0.out_data[122]
spare13_or2_1    X    eco_select2_lsb
_19359_          A1   eco_select2_lsb
_19359_          A2   eco_select2_lsb

# ID bit 0 of the ring node, one spare AND gate
# _00717_ is low while the node captures address 0x00, as for the ID's other set bits.
spare7_and2_1    A    _00661_
spare7_and2_1    B    _00717_
spare7_and2_1    X    eco_read_id0
_12662_          B    eco_read_id0
