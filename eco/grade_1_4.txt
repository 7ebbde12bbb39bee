# ----------------------------------------------------------------------------
# grade_1_4.txt    routed 1.6 GHz grade of release 1.4, checksums
# ----------------------------------------------------------------------------

# From the record run of release 1.4 (run g8f, THREADS=8). The GDS digest is
# taken with the write dates of its headers set to zero
# (scripts/base_identity).
7bbfb0206bb53342512f4318828eb6ce5b7c14c82597b0e9df0dff87f9492c41  sha256       6_final.odb
fc81a7f90bf3644901129a789496f7208c41020f11eb3a58d32a3093ebc39e5d  sha256       6_final.def
fc2654e505768110a4f28500c3e3ddbc567d18047f382441c9bf3c6d463b5bd4  gds-undated  6_final.gds
