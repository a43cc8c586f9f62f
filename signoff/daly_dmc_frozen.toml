# Placeholder until the ECO's final stage exists: make signoff writes this
# table again from the build (make frozen-except, flow/patch_except.py), and
# the generated table replaces this file once a run has written it.

[frozen]
start = "build/daly_dmc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "placeholder: the list of cells that the ECO removes and adds is written by make frozen-except"
except = []
