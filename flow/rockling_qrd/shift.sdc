set qrd_mode shift
source flow/rockling_qrd/constraints.sdc
