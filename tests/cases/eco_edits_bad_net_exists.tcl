# A new net named like a net of the base (FLW 802).
eco_net {q0}
