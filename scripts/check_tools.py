# Tool runs for the project's checks

import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(name, message):
    print(f"{name}: FAIL {message}", flush=True)
    sys.exit(1)


# Take a tool command from the environment, where make puts it
def command_from(name, variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        fail(name, f"{variable} is not set; run the check through make, which takes it from the tool settings")
    return shlex.split(value)


# Run a tool from the project root, keep its log and stop at a time limit
def run(name, command, log_path, timeout, environment=None):
    print(f"{name}: running {os.path.basename(command[0])}, log in {log_path}", flush=True)
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(name, f"{os.path.basename(command[0])} ran over {timeout} s, see {log_path}")
    except OSError as error:
        fail(name, f"cannot start {command[0]}: {error}")
    with open(log_path, errors="replace") as log:
        text = log.read()
    print(f"{name}: {os.path.basename(command[0])} ended with {result.returncode} after {time.time() - started:.0f} s",
          flush=True)
    return result.returncode, text
