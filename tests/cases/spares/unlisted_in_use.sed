s/ ( spare_4_5_inv_1 A )//
s/^\( *- eco_port_closed .*\) + USE SIGNAL$/\1 ( spare_4_5_inv_1 A ) + USE SIGNAL/
