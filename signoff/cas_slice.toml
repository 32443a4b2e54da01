include = "signoff/cas_slice.limits.toml"
design = "designs/cas_slice.json"

[files]
synth = "build/cas_slice/synth.v"
def = "build/cas_slice/final.def"
gds = "build/cas_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
