# ----------------------------------------------------------------------------
# revision_1_2.txt    routed metal revision 1 of release 1.2, checksums
# ----------------------------------------------------------------------------

# The database and DEF of runs y and z (release 1.2). The GDS digest, with
# the write dates of its headers set to zero, is that of a later build whose
# database and DEF equal theirs.
2eb6180248abe295b3f086d84a8b8aa7bc49ea94eb49eb43bfa5688742548745  sha256       6_final.odb
54b7da960df5a07fdbde343e42f51df53cb1d9bec4897a2d73acde6a89410779  sha256       6_final.def
0be9b6aeb4181450289bfbcfd7ee59cf603ff6f446283deb969adee02464d9f1  gds-undated  6_final.gds
