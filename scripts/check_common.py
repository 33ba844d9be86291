"""Common code of the project's checks."""

import os
import subprocess
import sys
import time

# Checks and verdicts
# Each check runs in its own process, so the scripts that import this list share it.
# A script must not assign the name again, or check() and the script would see two lists.
failures = []


class CheckError(Exception):
    pass


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text, flush=True)
    if not condition:
        failures.append(text)


def tally(name):
    """Print the verdict of the checks made so far."""
    if failures:
        print(f"{name}: FAIL ({len(failures)})", flush=True)
        return 1
    print(f"{name}: PASS", flush=True)
    return 0


def write_report(path, lines, verdict):
    """Write the report, ending in the verdict, and print the verdict."""
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines + [verdict]) + "\n")
    print(verdict, flush=True)


# Tool runs
def run_logged(command, log_path, timeout, say, env=None):
    """Run a tool with its output in a log and return the log's text."""
    tool = os.path.basename(command[0])
    say(f"running {tool}, log {log_path}")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{tool} ran past {timeout} s (log {log_path})")
    except OSError as error:
        raise CheckError(f"could not run {command[0]}: {error}")
    if status != 0:
        raise CheckError(f"{tool} exited {status} (log {log_path})")
    say(f"{tool} done in {time.time() - started:.0f} s")
    with open(log_path, errors="replace") as log:
        return log.read()


def sta_environment(libs, odb_path, sdc, spef, platform, propagated=False):
    """Environment that load_design.tcl reads."""
    env = dict(os.environ)
    env.update({
        "MEASURE_LIBS": " ".join(os.path.abspath(path) for path in libs),
        "MEASURE_ODB": os.path.abspath(odb_path),
        "MEASURE_SDC": os.path.abspath(sdc),
        "MEASURE_SPEF": os.path.abspath(spef) if spef else "",
        "PLATFORM_DIR": platform,
        "MEASURE_PROPAGATED_CLOCKS": "1" if propagated else "0",
        # Read the SDC as sign-off does, with the test inputs held at 0
        "SIGNOFF_MODE": "func",
    })
    return env


# Entry points
def finish(name, main):
    """Run a check's main and turn an error into its verdict line."""
    try:
        return main()
    except CheckError as error:
        print(f"{name}: FAIL {error}", flush=True)
    except Exception as error:
        print(f"{name}: FAIL {type(error).__name__}: {error}", flush=True)
    return 1


def run_under_openroad(script, name, timeout):
    """Run a script again in openroad -python, echo its output and pass on its verdict."""
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(script)] + sys.argv[1:]
    verdict = None
    try:
        with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as child:
            for line in child.stdout:
                print(line, end="", flush=True)
                if line.startswith(f"{name}: "):
                    verdict = line.split()[1]
            status = child.wait(timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{name}: FAIL could not run openroad: {error}", flush=True)
        return 1
    if verdict is None:
        print(f"{name}: FAIL openroad exited {status} without a verdict", flush=True)
        return 1
    return 0 if status == 0 and verdict == "PASS" else 1


def run_odb_check(script, name, main, timeout):
    """Run a check that reads a database, under openroad when odb cannot be imported here."""
    try:
        import odb  # noqa: F401
    except ImportError:
        return run_under_openroad(script, name, timeout)
    return finish(name, main)
