# ----------------------------------------------------------------------------
# __init__.py    reference model and channel of mainmast_wsr
# ----------------------------------------------------------------------------

import os

# One thread for every numeric library, so that runs repeat exactly
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"
