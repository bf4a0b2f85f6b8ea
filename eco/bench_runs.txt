# Bench runs of the ECO, added to those of release 1.0
+test=reset_port
