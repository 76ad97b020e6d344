# ==========================================================================
# tight_core_clock.sed : core clock of 300 ps in the top's constraints
# ==========================================================================
s/^create_clock -name ck_core -period 889 /create_clock -name ck_core -period 300 /
