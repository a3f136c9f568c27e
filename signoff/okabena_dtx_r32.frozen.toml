[frozen]
start = "build/pnr/7_eco.def"
keep = ["base_layers", "pins", "outline"]
reason = "revision 3 is made in metal only, by rewiring spare cells of release 3.1"
