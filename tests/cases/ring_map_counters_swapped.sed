# DB_ERROR and ALC_ERROR exchange addresses in the register map
s/^000013h\( *\)``DB_ERROR``/000014h\1``DB_ERROR``/
s/^000014h\( *\)``ALC_ERROR``/000013h\1``ALC_ERROR``/
