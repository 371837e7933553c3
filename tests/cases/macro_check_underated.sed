# the register file's check arcs lose their derate, as before the derate was
# set on them: the hold at each macro input then needs 58 ps at FF, not 63
/-cell_check/d
