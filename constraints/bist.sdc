# memory bist runs at the functional clock with every other clock still live and the core
# quiesced around it, so it keeps the functional constraints whole
source constraints/func.sdc
