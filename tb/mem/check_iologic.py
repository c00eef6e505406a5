import json
import sys

routed, expect_pins = sys.argv[1], int(sys.argv[2])
cells = list(json.load(open(routed))["modules"].values())[0]["cells"]

errors = []
sites = {name: cell for name, cell in cells.items()
         if cell["type"] in ("IOLOGIC", "SIOLOGIC") and ("sr_" in name or "u_phy." in name)}
for name, cell in cells.items():
    if name.startswith("u_phy.") and cell["type"] == "TRELLIS_FF":
        errors.append(f"register left in the fabric: {name}")

if len(sites) != expect_pins:
    errors.append(f"{len(sites)} i/o logic sites for the sram pins, expected {expect_pins}")

for name, cell in sorted(sites.items()):
    par = cell["parameters"]
    if ".g_dq[" in name:
        need = {"OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF"}
    elif ".g_dqp[" in name:
        need = {"OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF"}
    elif "sr_clk" in name:
        need = {"MODE": "IDDRX1_ODDRX1"}
    else:
        need = {"OUTREG.OUTREGMODE": "FF"}
    for key, value in need.items():
        if par.get(key) != value:
            errors.append(f"{name}: {key} is {par.get(key)}, expected {value}")

for line in errors:
    print("FAIL", line)
print(f"{len(sites)} sram pins in i/o logic, {len(errors)} errors")
sys.exit(1 if errors else 0)
