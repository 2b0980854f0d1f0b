# Functional ECO of the stop controller on release 1.2's frozen design, run by make signoff-eco at commit 7bdee92:
# the same limits and shared settings as signoff/txiq.toml, the patched RTL and bench from build/eco (made by
# mk/eco.mk from eco/*.patch), the patched RTL synthesized for the equivalence check, and the ECO's database and
# GDS. The ECO's RTL change is part of rtl/ since commit 7f8e855, so nothing builds this configuration now.
include = ["signoff/txiq.limits.toml", "signoff/txiq_crossings.toml", "signoff/txiq_common.toml"]
design = "build/eco/design.json"
patience = 4

[vars]
build = "flow"

[files]
synth = "build/$build/results/sky130hd/txiq/eco/1_2_yosys.v"
odb = "build/$build/results/sky130hd/txiq/eco/6_final.odb"
gds = "build/$build/results/sky130hd/txiq/eco/6_final.gds"

# Only the eighteen new cells, the antenna diodes that the repair adds to the rerouted nets and the nets whose pins
# changed may differ from the frozen database: no port, pin, outline, clock tree cell or placed cell of the frozen
# design moves. The ECO's targets: at most 23 cells added (18 and at most five diodes), none removed or moved.
[frozen]
start = "build/$build/results/sky130hd/txiq/base/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
reason = "a functional ECO adds logic in front of the settle counters of the three gated domains and changes nothing else"

[[goal]]
figure = "cells_added"
max = 23

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
