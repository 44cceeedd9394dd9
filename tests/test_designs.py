import json
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ('rmu_slice', 'rmu_walker', 'rmu_top')


def bench_lists(root):
    return {level: json.loads((root / 'designs' / f'{level}.json').read_text())['bench']['plusargs']
            for level in LEVELS}


def differing(lists):
    return sorted(level for level, runs in lists.items() if runs != lists['rmu_top'])


# ONE TEST LIST AT EVERY LEVEL
def test_levels_run_one_test_list():
    assert differing(bench_lists(ROOT)) == []


def test_shorter_list_is_found():
    lists = bench_lists(ROOT)
    lists['rmu_walker'] = lists['rmu_walker'][:-1]
    assert differing(lists) == ['rmu_walker']
