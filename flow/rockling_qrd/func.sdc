set qrd_mode func
source flow/rockling_qrd/constraints.sdc
