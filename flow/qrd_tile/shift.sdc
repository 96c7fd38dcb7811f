set qrd_mode shift
source flow/qrd_tile/constraints.sdc
