# ----------------------------------------------------------------------------
# grade_1_3.txt    routed 1.6 GHz grade of release 1.3, checksums
# ----------------------------------------------------------------------------

# From the record run of release 1.3 (run g7, THREADS=8). The GDS digest is
# taken with the write dates of its headers set to zero
# (scripts/base_identity).
d2ca6a0b9f83ce545ff12dcb964b1b3384c308e74734ffd6376022ee7a696093  sha256       6_final.odb
e0160d9da95aeb96a25b26b1f0323b312fa102236f941c054de4ec62970199f1  sha256       6_final.def
e6e8ac9d5da56a33ee76d69e6817f8491c57caee84174a82487589399adf938d  gds-undated  6_final.gds
