# laypnr steps that the layout stages call by name (flow/load.tcl, hook)

# laypnr's repairs also buffer nets against crosstalk from their neighbours,
# which no sign-off limit asks for. At the top that cure took about 20,000
# buffers, so it is off in every stage.
proc hook_stage_start {stage} {
  set_signoff_parts -noise_cures 0
}
