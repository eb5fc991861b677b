# Cells added by repair and placement get their supply pins here.
global_connect
