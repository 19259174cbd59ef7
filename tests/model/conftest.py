# ============================================================================
# conftest.py : puts the reference model on the import path
# ============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
