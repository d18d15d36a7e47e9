s/^\( *- eco_port_closed .*\) ( spare_4_5_nor2_0 A )/\1/
