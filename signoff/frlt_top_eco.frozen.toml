# Written by flow/eco/frozen_toml.py (make eco-frozen) once the ECO's layout is built
[frozen]
start = "build/frlt_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the ECO's change list is not yet written"
