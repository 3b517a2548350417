# ------------------------------------------------------------------------------
# release_1_0.expected
# Layout run 22, release 1.0: routed DEF and flow slack
# ------------------------------------------------------------------------------
def_sha256   06ef34ba9786af4c47c93a5407eaea0d9425dec7d1a088ac50e10e3df4526673
components   611291
nets         119851
slack        slow        17.2    0.0  31.1
slack        fast       149.3    0.0  12.1
slack        shift_slow 315.0    0.0  17.1
slack        shift_fast 515.3    0.0  12.1
