# ----------------------------------------------------------------------
# text_files.py
# Reading a whole text file, for the scripts of this folder
# ----------------------------------------------------------------------


def read_text(path, error):
    """The text of the file at path; error is the exception class that the
    calling script reports, raised with the path and the system's reason."""
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as reason:
        raise error(f"cannot read {path}: {reason.strerror}")
