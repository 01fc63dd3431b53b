# laypnr times the inputs of a gate that sit on one net as switching together. Sign-off reads
# each input by its own Liberty arc, so a gate with tied inputs (AO32x1 with A2 and A3 on one net)
# read up to 16 ps faster in the flow at FF, and hold repair padded paths that sign-off passes.
set ::sta_joint_inputs 0
