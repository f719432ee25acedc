# Deliberate test bug: the response buffer keeps its occupancy through reset
s/occupied <= 6.b0;/occupied <= occupied;/
