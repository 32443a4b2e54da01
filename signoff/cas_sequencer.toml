include = "signoff/cas_sequencer.limits.toml"
design = "design.json"

[files]
synth = "build/cas_sequencer/synth.v"
def = "build/cas_sequencer/final.def"
gds = "build/cas_sequencer/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
