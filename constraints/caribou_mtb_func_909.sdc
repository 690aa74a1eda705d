# Caribou-MTB functional mode of the 1.1 GHz speed grade (ps and fF)

# Release 1.4 runs the core clock at 909 ps. The port budgets stay in picoseconds, as
# the cluster's distances do not change, and the scan ports keep 30% of the period.
set core_period 909
source [file join [file dirname [info script]] caribou_mtb_func.sdc]
