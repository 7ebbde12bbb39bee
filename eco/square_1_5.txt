# ----------------------------------------------------------------------------
# square_1_5.txt    routed square derivative of release 1.5, checksums
# ----------------------------------------------------------------------------

# From the record run of release 1.5 (run sq15, THREADS=8). The GDS digest is
# taken with the write dates of its headers set to zero
# (scripts/base_identity).
49426147617fe610d69dd60ae42d696e05774049b3749f62fa3fdde457438ea5  sha256       6_final.odb
4af025f9386ed7e01e6cb62c9192fe0af864530a482b727104296b861b628224  sha256       6_final.def
041db5e53bad37778c162b0413018e85a6e411b6127d096c90819fd75ede30cd  gds-undated  6_final.gds
