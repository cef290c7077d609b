# Fill cells

# List decap ahead of the plain fillers, widest first and in every flavour. The placer fills a
# gap with the widest cells that fit and the flavour of its neighbours, so fillers take only
# runs of one to three sites.
set fill_cells {}
foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {L R SL} {
        lappend fill_cells ${kind}_ASAP7_75t_$flavour
    }
}
