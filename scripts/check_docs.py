# ===========================================================================
# check_docs.py : parses every reStructuredText document strictly
# ===========================================================================

import pathlib
import sys

import docutils.core
import docutils.utils

root = pathlib.Path(__file__).resolve().parent.parent
documents = sorted(root.glob("doc/*.rst")) + sorted(root.glob("runs/*.rst"))
if not documents:
    sys.exit("no documents found")

failed = 0
for document in documents:
    try:
        docutils.core.publish_doctree(document.read_text(),
                                      source_path=str(document),
                                      settings_overrides={"report_level": 2, "halt_level": 2})
        print("PASS ", document.relative_to(root))
    except docutils.utils.SystemMessage as message:
        failed += 1
        print("FAIL ", document.relative_to(root), str(message).splitlines()[0])

print(f"{len(documents) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
