#!/usr/bin/env python3
"""SRAM access derivation on broken inputs"""

import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ('rxa_carrier', 'rxa_top', 'rxa_top_b1k')


def copy_counts(source, target, edit=None):
    os.makedirs(target, exist_ok=True)
    for top in ('rxa_top', 'rxa_top_b1k'):
        text = open(os.path.join(source, top + '.log')).read()
        if edit:
            text = edit(top, text)
        open(os.path.join(target, top + '.log'), 'w').write(text)


def copy_runs(source, target, edit=None):
    for level in LEVELS:
        run = os.path.join(target, level)
        os.makedirs(run, exist_ok=True)
        for entry in ('activity', 'power'):
            link = os.path.join(run, entry)
            if not os.path.lexists(link):
                os.symlink(os.path.abspath(os.path.join(source, level, entry)), link)
        text = open(os.path.join(source, level, 'report.json')).read()
        if edit:
            text = edit(level, text)
        open(os.path.join(run, 'report.json'), 'w').write(text)


def copy_configs(target, edit):
    os.makedirs(target, exist_ok=True)
    for level in LEVELS:
        text = open(os.path.join('signoff', level + '.toml')).read()
        open(os.path.join(target, level + '.toml'), 'w').write(edit(level, text))


# Take three writes off the window count of one 1024x64 bank
def short_window(top, text):
    if top != 'rxa_top_b1k':
        return text
    return re.sub(r'(u_store_c2\.u_sram\.u_macro\.u_access_count_a .* window_writes )(\d+)',
                  lambda found: found[1] + str(int(found[2]) - 3), text, count=1)


# Drop the window note, as a run without [power] from_ns and to_ns reports
def whole_run(level, text):
    report = json.loads(text)
    power = report['checks']['power']
    power['notes'] = [note for note in power['notes'] if not note.startswith('activity is counted from')]
    return json.dumps(report, indent=1)


def main():
    out, counts, signoff = sys.argv[1:4]
    shutil.rmtree(out, ignore_errors=True)
    copy_counts(counts, os.path.join(out, 'short_counts'), short_window)
    copy_runs(signoff, os.path.join(out, 'whole_runs'), whole_run)
    copy_configs(os.path.join(out, 'no_window'), lambda level, text: re.sub(r'^(from_ns|to_ns) = .*\n', '', text, flags=re.M))
    copy_configs(os.path.join(out, 'old_macro_mw'),
                 lambda level, text: re.sub(r'^(macro_mw\.\S+) = .*$', r'\1 = 0.381', text, flags=re.M))
    cases = (
        ('short_window', 'u_store_c2.*M writes a second in the window of the counting run', counts, signoff,
         os.path.join(out, 'short_counts'), None),
        ('whole_run', 'averaged the whole workload run', counts, os.path.join(out, 'whole_runs'), None, None),
        ('no_window', 'rxa_carrier does not average the bench\'s workload window', counts, signoff, None,
         os.path.join(out, 'no_window')),
        ('old_macro_mw', 'rxa_top_b1k sets 0.381 for RM_IHPSG13_1P_1024x64_c2_bm_bist', counts, signoff, None,
         os.path.join(out, 'old_macro_mw')),
    )
    missed = 0
    for name, pattern, count_dir, run_dir, broken_counts, configs in cases:
        print('case %s' % name, flush=True)
        command = [sys.executable, 'scripts/sram_access_power.py', '--counts', broken_counts or count_dir,
                   '--signoff', run_dir, '--out', os.path.join(out, name + '.rst')]
        if configs:
            command += ['--configs', configs]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        open(os.path.join(out, name + '.log'), 'w').write(result.stdout)
        line = next((line for line in result.stdout.splitlines() if re.search(pattern, line)), None)
        if result.returncode != 0 and line:
            print('  PASS  %s: %s' % (name, line[:160]))
        else:
            print('  FAIL  %s: exit %d, no line matching \'%s\', see %s/%s.log'
                  % (name, result.returncode, pattern, out, name))
            missed += 1
    if missed:
        print('sram access faults: %d cases were not caught' % missed)
        return 1
    print('sram access faults: every case caught')
    return 0


if __name__ == '__main__':
    sys.exit(main())
