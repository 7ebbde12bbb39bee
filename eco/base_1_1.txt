# ----------------------------------------------------------------------------
# base_1_1.txt    routed base of release 1.1, checksums
# ----------------------------------------------------------------------------

# From runs w and x, each a fresh build of commit 27d6608 (release 1.1's
# design). The GDS digest is taken with the write dates of its headers
# set to zero (scripts/base_identity).
867b724685dcc271c7f0c14b4b92c2d7d61d577913b4fb6a61a267be1caf8220  sha256       6_final.odb
0de4772ee7e6999348f137cd7c22e7e7a06a1803be5fa9e710b63485039bdbcb  sha256       6_final.def
3ac59d5f64df1bcc677d5617677b4678f945d2fc315412af8d20f6f49f4339c1  gds-undated  6_final.gds
