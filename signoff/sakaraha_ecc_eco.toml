# Release 1.4's layout is a functional ECO on release 1.2's routed database
# (eco/rtl.patch, made by eco/patch.tcl). The whole configuration is the
# block's, and the final layout is compared with the ECO's start.
include = "signoff/sakaraha_ecc.toml"
name = "sakaraha_ecc"

[frozen]
start = "build/start/flow/final/sakaraha_ecc.def"
keep = ["ports", "pins", "outline", "placement"]
