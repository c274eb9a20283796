# =============================================================================
# subset_search.sh — largest clean prefix of a change list
# =============================================================================
# shellcheck shell=bash

# Locals carry a search_ prefix, because bash scopes them dynamically and the
# trial command runs inside this function, where a name of its own would
# overwrite the bounds.
subset_search() {
  local search_list= search_out= search_trial= search_max_trials=8 search_deadline=
  while [ $# -gt 0 ]; do
    case $1 in
      --list|--out|--trial|--max-trials|--deadline)
        if [ $# -lt 2 ]; then
          echo "subset_search: $1 needs a value" >&2
          return 2
        fi ;;
      *)
        echo "subset_search: unknown argument $1" >&2
        return 2 ;;
    esac
    case $1 in
      --list)       search_list=$2 ;;
      --out)        search_out=$2 ;;
      --trial)      search_trial=$2 ;;
      --max-trials) search_max_trials=$2 ;;
      --deadline)   search_deadline=$2 ;;
    esac
    shift 2
  done

  # Arguments
  if [ -z "$search_list" ] || [ -z "$search_out" ] || [ -z "$search_trial" ]; then
    echo "subset_search: --list, --out and --trial are required" >&2
    return 2
  fi
  if ! [[ $search_max_trials =~ ^[0-9]+$ ]]; then
    echo "subset_search: --max-trials must be a whole number, not '$search_max_trials'" >&2
    return 2
  fi
  if [ -n "$search_deadline" ] && ! [[ $search_deadline =~ ^[0-9]+$ ]]; then
    echo "subset_search: --deadline must be in whole seconds since the epoch, not '$search_deadline'" >&2
    return 2
  fi
  if [ ! -f "$search_list" ] || [ ! -r "$search_list" ]; then
    echo "subset_search: cannot read $search_list" >&2
    return 2
  fi
  if ! awk '$1 == "" || $1 ~ /^#/ { next } { found = $1 == "PGSTRAP_CHANGES"; exit } END { exit !found }' \
       "$search_list"; then
    echo "subset_search: $search_list does not start with PGSTRAP_CHANGES" >&2
    return 2
  fi
  local search_groups
  search_groups=$(awk '$1 == "GROUP" { count++ } END { print count + 0 }' "$search_list")
  if [ "$search_groups" -eq 0 ]; then
    echo "subset_search: $search_list holds no GROUP record" >&2
    return 2
  fi

  if ! mkdir -p "$search_out" || ! : > "$search_out/search.txt"; then
    echo "subset_search: cannot write into $search_out" >&2
    return 2
  fi
  rm -f "$search_out/best"

  # Bisection
  local search_lower=0 search_upper=$search_groups search_trials=0 search_reason
  local search_length search_folder search_started search_status search_verdict
  while :; do
    if [ $((search_upper - search_lower)) -le 1 ]; then
      search_reason=bounds
      break
    fi
    if [ "$search_trials" -ge "$search_max_trials" ]; then
      search_reason=trials
      break
    fi
    if [ -n "$search_deadline" ] && [ "$(date +%s)" -ge "$search_deadline" ]; then
      search_reason=deadline
      break
    fi

    search_length=$(((search_lower + search_upper) / 2))
    search_folder=$search_out/trial$search_length
    rm -rf "$search_folder"
    if ! mkdir -p "$search_folder"; then
      echo "subset_search: trial $search_length: cannot make $search_folder" >&2
      return 2
    fi

    # Prefix of the list, the header and comments kept as written
    if ! awk -v length_kept="$search_length" '
           $1 == "GROUP" { opened++; inside = opened <= length_kept; if (inside) { kept[$2] = 1; print }; next }
           $1 == "WIRE" || $1 == "VIA" { if ($2 in kept) print; next }
           !opened || inside { print }' "$search_list" > "$search_folder/changes"; then
      echo "subset_search: trial $search_length: cannot write $search_folder/changes" >&2
      return 2
    fi

    if ! type -t "$search_trial" > /dev/null; then
      echo "subset_search: trial $search_length: command $search_trial not found" >&2
      return 2
    fi
    search_started=$(date +%s)
    search_status=0
    "$search_trial" "$search_folder/changes" "$search_folder" || search_status=$?
    search_trials=$((search_trials + 1))
    case $search_status in
      0) search_verdict=clean;  search_lower=$search_length ;;
      1) search_verdict=broken; search_upper=$search_length ;;
      *)
        echo "subset_search: trial $search_length ($search_folder) failed with status $search_status" >&2
        return 2 ;;
    esac
    echo "trial $search_length $search_verdict $(($(date +%s) - search_started))" >> "$search_out/search.txt"
  done

  echo "best $search_lower $search_reason" >> "$search_out/search.txt"
  if [ "$search_lower" -gt 0 ]; then
    ln -sfn "trial$search_lower" "$search_out/best"
  fi
  return 0
}
