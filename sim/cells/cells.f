// Behavioural models of the ECP5 cells that yosys leaves as black boxes, paths from the
// repository root. Add $(yosys-config --datdir)/ecp5/cells_sim.v for the cells yosys models.
sim/cells/MULT18X18D.v
sim/cells/DELAYF.v
sim/cells/IDDRX2F.v
sim/cells/ODDRX2F.v
sim/cells/ODDRX1F.v
sim/cells/ECLKSYNCB.v
sim/cells/CLKDIVF.v
sim/cells/EHXPLLL.v
sim/cells/DCSC.v
sim/cells/DCCA.v
sim/cells/ECLKBRIDGECS.v
