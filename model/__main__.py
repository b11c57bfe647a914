# Command line entry

import sys

from model.spc_model import main

sys.exit(main())
