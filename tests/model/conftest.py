import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import accuracy, params  # noqa: E402


@pytest.fixture(scope="session")
def P():
    return params.load()


@pytest.fixture(scope="session")
def setup(P):
    return accuracy.Setup.default(P)
