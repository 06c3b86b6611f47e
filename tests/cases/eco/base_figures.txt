database build/flow/6_final.odb
cells 100000
slvt_cells 7600
