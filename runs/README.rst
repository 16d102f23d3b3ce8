Runs
====

Each row of ``runs.csv`` is one run of the flow or of ``signoff`` that decided something, failed ones
included. The records beside it give the tool's own lines, the diagnosis and the fix that followed.
Slack figures are at the slow corner in ``func`` mode unless a record says otherwise.
