import os
import sys

# the bit-exact lane model lives beside this package as a plain top-level package
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from prach_model import combine, config, correction, fft, grid  # noqa: E402,F401
