set qrd_mode func
source flow/qrd_tile/constraints.sdc
