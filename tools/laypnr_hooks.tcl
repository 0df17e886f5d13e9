# sourced by every layout stage when the layout tool runs it

# effort is not kept in the database, so each stage sets it
set_effort normal
