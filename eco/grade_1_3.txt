# ----------------------------------------------------------------------------
# grade_1_3.txt    routed 1.6 GHz grade of release 1.3, checksums
# ----------------------------------------------------------------------------

# From the record run of release 1.3 (run g5, THREADS=8). The GDS digest is
# taken with the write dates of its headers set to zero
# (scripts/base_identity).
21277aefc7b52f6be4abfb81b5ce328be2c6739af6d468fda9ed4f5b2f1aa9d3  sha256       6_final.odb
dcc537e78ad8633c8ad629db481d4add141222057ced330cc2b57dff256471ba  sha256       6_final.def
82bd981b62a73e503030a9a93ddcf5ae677af260052cab7de6f3e5f04513e988  gds-undated  6_final.gds
