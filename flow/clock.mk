# Rainfall-HDP clock tree aims

# Register clock pins aim at 0.22 ns at the slow corner, which reads about 0.13 ns at the typical
# corner, under its limit of 0.15 ns. Skew stays within 0.2 ns, so that the registers at the ports
# keep inside the 0.3 ns window around their mean arrival.
CLOCK_SLEW_AIM = 0.22
CLOCK_SKEW_LIMIT = 0.2
