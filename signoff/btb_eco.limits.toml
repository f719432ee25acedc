# Robin-BTB limits of the ECO revision, from the specification's ECO
# section. Included ahead of the base's limits, so that these entries match
# first and bind for the ports that they name.

kind = "block"
kit = "asap7"

# Prediction responses, and their ready in reverse
[[timing.port]]
name = ["predict*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Branch updates and configuration, and their ready in reverse
[[timing.port]]
name = ["update*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
