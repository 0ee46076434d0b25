include = "signoff/lopperon_spu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/lopperon_spu/base/1_synth.v"
def = "build/flow/results/asap7/lopperon_spu/base/6_final.def"
gds = "build/flow/results/asap7/lopperon_spu/base/6_final.gds"

# fakeram7_64x256 ships only an empty stub, so the project's own model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]
