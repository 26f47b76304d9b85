source flow/adccal_tile/setup.tcl

# 1.2 GHz grade: the constraints take the period from it
set ::grade 1200
