# Functional constraints of iris_rdu and a load on a port that does not exist, a failure case of the flat timing check
source constraints/iris_rdu.func.sdc
set_load 3 [get_ports axi9_rvalid]
